Top, fourth pass: clock gates, late registers and scan wires
============================================================

The flow of the third pass with the broadcast copy
(runs/2026-12-21-top-third-pass.rst) missed setup by 114.7 ps after the
tree, at the clock gate of the issue register. This pass takes the three
causes that its tree and stitching reports show and fixes them in the
top's clock tree stage. The machine that held the earlier builds was
replaced, so the lane was rebuilt from its RTL and signed off again, and
the top was built twice more: once on the lane's views after its tree
(to judge the tree early) and once on the routed lane's views.

Causes
------

* Clock gates. The issue register's 230 flops sit behind one gate, whose
  own clock pin is reached a whole gated tree (two to three buffer levels)
  before the flops. Its enable (``tile_fire || triangle_fire``, through the
  tile queue's read mux, sixteen credit compares and their AND) then has
  that much less than a cycle. The leaf delay chains of the third pass made
  it worse, since they delayed early registers below their gate and left
  the gate where it was.
* Late registers. The chains brought early registers up to the mean of the
  top's registers, and nothing moved the late ones. After the tree a walker
  register was launched 121 ps after the one it fed was clocked, and the
  path lost 82 ps of it (CRPR gives back 39)::

      769.0 ^ u_walker.value[20]$_DFF_P_/CLK
     1647.9 ^ u_walker.next_row[82]$_DFFE_PP_/CLK
       38.7   clock reconvergence pessimism
      -80.7   slack (VIOLATED)

* Scan wires. Stitching joins a band's flops in rows, so a chain can step
  over 100 um or more. The reset register's output also fed the scan input
  of an attribute stage flop 106 um east and 140 um north, 44.9 fF, and
  its own delay rose to 263 ps (573 ps of slew). The path from it to the
  far broadcast strips went from met at placement to -88.4 ps after
  stitching. 931 scan inputs hang more than 20 um from a driver that also
  has functional loads.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Cause
     - Change (flow/rast_top/clock_tree.tcl, flow/rast_top/scan_wires.tcl)
   * - clock gates
     - Every gate with more than 16 registers is split into copies, one
       at the centre of each group of at most 16 registers (groups by
       halving the sinks' spread along its longer side). A register below
       a gate is delayed in front of the gate, with the gate's other
       registers, and no chain stands between a gate and its registers.
   * - late registers
     - The registers are brought up to the arrival that 95% of them reach
       instead of the mean.
   * - scan wires
     - A scan input more than 20 um from a driver with functional loads
       gets a BUFx2 beside the driver, before the tree is built.

The gate copies change no logic: each copy takes the gate's clock, enable
and test enable, and the registers and their names stay as they were.

Results
-------

The second variant is the flow of the commit that adds this record. Both
variants were built on the lane's views after its tree
(``VIEWS_FROM=cts``) from the same stitched database, which has the same
placed and stitched figures as the third pass with the copy (+37.0 ps
placed, -88.4 ps stitched). Figures after the tree are at SS for setup and
FF for hold, on placement parasitics, after the stage's repair.

.. list-table::
   :header-rows: 1

   * - Figure after the tree
     - third pass with the copy
     - gate copies, chains in front of gates, target the mean
     - the same, target 95% of arrivals (this commit)
   * - WNS (ps)
     - -114.7 (issue register's gate)
     - -85.1 (reset to lane 3's broadcast strip)
     - -127.6 (reset to lane 7's broadcast strip)
   * - TNS (ns)
     - -6.56
     - -12.83
     - -11.77
   * - walker: endpoints, TNS (ns), worst (ps)
     - --
     - 287, -11.57, -80.7
     - 357, -9.39, -70.2
   * - clock gate enables: endpoints, worst (ps)
     - --
     - 15, -69.7
     - 16, -91.9
   * - hold WNS (ps)
     - -45.3 (repair stopped after 105 buffers, RSZ-0064)
     - -56.9 (11,215 hold buffers)
     - -0.7 (9,235 hold buffers)
   * - clock gates split, copies added
     - --
     - 38, 754
     - 38, 754
   * - delay buffers on leaves (in front of gates), groups
     - 277, 125
     - 142 (27), 45
     - 1,220 (1,063), 492
   * - earliest register before the target, then (ps)
     - --
     - 150.3, 15.5
     - 195.2, 14.0
   * - tap delay buffers (register tap)
     - --
     - 9
     - 7
   * - stage time
     - --
     - 78 min
     - 69 min

The 95% target takes hold to within 1 ps after the tree, with fewer hold
buffers, and the walker's total by a fifth. Its worst path is the reset:
the reset register is early, so it is now delayed more, and its path to
the far broadcast strips runs through 24 buffers spaced about 30 um apart
by the placement's repair (755 ps of the 1,000). The split gates did not
take the enables out of the worst paths: the tree builder still puts two
buffer levels below a copy of 16 registers, so a copy's clock is about
45 ps ahead of its registers instead of 100. The top's tree gives the
walker's registers arrivals about 100 ps apart, and the walker's step has
about 950 ps of data, so the walker fails on skew that no chain can take
out.

The first variant was taken through the global route (15 rounds of
congestion, 2 h 25 min on 4 threads). It did not converge::

    Layer  Resource  Demand   Usage   Overflow
    M3     3979516   997550   25.07%  219
    M5     3292346   657234   19.96%  202
    M6     5286017   1285785  24.32%  569
    M7     6120300   688018   11.24%  241
    Total  24843466  5125973  20.63%  1304

    worst slack max -540.4
    worst slack min -179.7

The second pass had 36 and the third pass 445. Of the 1,336 congested
cells listed after round 10, 853 lie in x 250 to 300 um and y 450 to
550 um, around the second copy's strip at mid-height of row 2 and the
third column's broadcast strip beside it (the copy's 230 outputs to eight
lanes, ``copy_data_n`` and ``bcast_data`` in the lists), and 254 at the
south edge at x 350 to 400 um (row 0's packer repeaters). The repair after
that global route was stopped.

The second variant was built again on the routed lane's views
(``make``, build/rast_top): placed +37.0 ps, stitched -88.4 ps, and after
its tree (77 min) setup -127.8 ps (the reset register to lane 3's
broadcast strip), TNS -11.36 ns and hold +0.3 ps at FF after 9,543 hold
buffers, within a few picoseconds of the same flow on the lane's views
after its tree.

Not run: the second variant's global route and the routed layout of
either variant.

Open
----

* Reset to the broadcast strips: a repeated line from the reset register
  to the strips, spaced for its wire, in place of the placement's
  buffering of a 700 um net.
* Clock gate copies with their registers on the gate's output directly
  (no buffer level below a copy of 16), or the gate's enable taken from a
  register a cycle earlier (an RTL change).
* Walker skew: the walker's registers on one balanced branch of the
  register tap, since its step leaves no room for skew.
* Congestion at the copies (R27): a copy strip of 3.0 x 80 um drives 230
  bits to eight broadcast strips, and the router overflows around it. A
  wider strip, or one per row beside the row's broadcast strips, spreads
  those wires.
