Lemnos-RAST integration
=======================

``rast_top`` is one raster engine's coverage stage, a hard block of
482.112 x 723.060 um on ASAP7 with one clock, one reset and one supply pair.
It holds sixteen copies of the hardened lane ``rast_lane`` in a 4x4 array,
the rate-table SRAM ``fakeram_256x64`` on its west edge and the rest of its
logic in a 60.48 um region beside the SRAM. Setup feeds it from the west,
the pixel packer takes the sixteen lane ports on the east, and the attribute
bus enters on the south edge and leaves on the north edge. Signals are
routed on M2 to M7. M8 and M9 carry the supplies, and the block's supply
pins are its M9 straps. Port formats and behaviour are specified in the
Lemnos-RAST interface specification. Each figure of the layout names the run
record that gave it.

Clock and reset
---------------

``clk`` is the only clock. It runs at 1.0 GHz in mode ``func`` and at
100 MHz in mode ``scan_shift``. Its pin is on M4 on the west edge, just above
the SRAM at mid-height, so that the tree starts from the middle of the west
edge. Two buffers beside the pin split the clock into a tap for the sixteen
lane clock pins, which an H-tree in the channels reaches at matched delay,
and a tap for the top's own registers, which is delayed until those
registers are clocked with the lanes' registers.

.. list-table:: Clock arrival on the extracted layout (first routed pass)
   :header-rows: 1

   * - Corner
     - Top registers, mean
     - Lane clock pins
     - Lane insertion
     - Lane registers after the top's
   * - SS
     - 774.5 ps
     - 421.8 to 498.7 ps
     - 319.5 ps
     - -6.7 ps
   * - FF
     - 479.3 ps
     - 308.6 to 361.7 ps
     - 187.9 ps
     - +34.2 ps

These figures are from the run record *Top: global route to convergence and
the first routed pass*. The constraints drive ``clk``, like every input,
from a ``BUFx2_ASAP7_75t_L``. The block's hand-off Liberty carries its clock
insertion as the clock tree path of ``clk``, 873.6 ps at SS, 687.6 ps at TT
and 586.8 ps at FF in the second routed pass (run record *Hand-off views
from the second routed pass*).

``rst_n`` is synchronous and active low, and must be held low for at least
four cycles. It is registered once in the top, again beside each lane and
once more inside each lane, so the lanes leave reset two cycles after the
top. The attribute bus is the exception, since its valid registers are
cleared by ``rst_n`` itself. The edges at which ``setup_ready`` and
``pack_valid`` fall, the earliest rise of ``setup_ready`` and what reset
keeps (the rate table) are given in the Lemnos-RAST interface specification,
section Reset. ``engine_id`` is a static strap that may change only while
``rst_n`` is low.

Ports and budgets
-----------------

Every port is timed against the mean clock arrival of the top's registers.
The constraints name the register nearest that mean at every corner as the
reference pin of each port delay, and the hand-off SDC keeps the register
chosen at SS. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs load
5 fF in both modes. Times are in ps and capacitances in fF, as in the kit's
Liberty.

.. list-table:: Top ports in ``func`` (1.0 GHz)
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Input delay, max and min
     - Output delay, max and min
   * - ``setup_valid``, ``setup_data[511:0]``
     - west
     - M4, M6
     - 400, 0 ps
     -
   * - ``setup_ready``
     - west
     - M4, M6
     -
     - 400, 0 ps
   * - ``rst_n``, ``engine_id[2:0]``, ``scan_en``, ``scan_in[31:0]``
     - west
     - M4, M6
     - 400, 0 ps
     -
   * - ``clk``
     - west
     - M4
     - clock
     -
   * - ``pack_ready[15:0]``
     - east
     - M4
     - 400, 0 ps
     -
   * - ``pack_valid[15:0]``, ``pack_data[5119:0]``
     - east
     - M4
     -
     - 400, 0 ps
   * - ``scan_out[31:0]``
     - east
     - M4
     -
     - 400, 0 ps
   * - ``attr_in_valid``, ``attr_in_data[255:0]``
     - south
     - M5, M7
     - 450, 0 ps
     -
   * - ``attr_out_valid``, ``attr_out_data[255:0]``
     - north
     - M5, M7
     -
     - 450, 0 ps

In ``scan_shift`` (10 ns) every input and output has 4,000 ps max and 0 ps
min. The budgets leave room for one register at each port and short wires
outside the block.

The west pins keep clear of the SRAM's span of the edge. On the east edge
the pins of lane k (``pack_valid[k]``, ``pack_ready[k]``,
``pack_data[320k+319:320k]``, ``scan_out[2k+1:2k]``) lie in the band of
lane row k div 4, interleaved with the other three lanes of the row in the
order of the lane pins and spread evenly over the band, so that each wire
runs east nearly straight on M6 over the lanes.

.. list-table:: East-edge bands
   :header-rows: 1

   * - Row
     - Lanes
     - y (um)
   * - 0
     - 0 to 3
     - 30.97 to 186.65
   * - 1
     - 4 to 7
     - 199.45 to 355.13
   * - 2
     - 8 to 11
     - 367.93 to 523.61
   * - 3
     - 12 to 15
     - 536.41 to 692.09

The attribute pins lie between x = 70.848 and 163.296 um, above the west
lane column, on the south edge for ``attr_in_*`` and on the north edge for
``attr_out_*``. The exact pin shapes are those of the hand-off LEF.

The ports of the lane are inside the block and all lie on M4. Their budgets
follow from the layout of the top and are held in the sign-off configuration
of the lane. Delays are given after the mean clock arrival of the lane.

.. list-table:: Lane ports
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay
     - Output delay
   * - clock
     - west, at the middle
     - clock
     -
   * - broadcast
     - west
     - 250 ps
     -
   * - wake, reset
     - west
     - 500 ps
     -
   * - lane number, scan
     - west
     -
     -
   * - credits
     - west
     -
     - 650 ps
   * - ``pack_ready``
     - east
     - 600 ps
     -
   * - packer port outputs
     - east
     -
     - 650 ps
   * - scan outputs
     - east
     -
     -

Attribute bus
-------------

``attr_out_valid`` and ``attr_out_data`` repeat ``attr_in_valid`` and
``attr_in_data`` exactly two cycles later. The bus has no ready. Stage 1
sits in the south margin beside the ``attr_in`` pins and stage 2 in the north
margin beside the ``attr_out`` pins, both above the west lane column, and the
bus between them runs over that column on M7 with a repeater in each
channel between lane rows.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Behaviour
   * - stage valid (two)
     - ``clk``, ungated
     - takes the incoming valid AND ``rst_n``
   * - stage data (two, 256 bits each)
     - own clock gate, enabled by the stage's incoming valid alone
     - loads only with a valid beat and holds otherwise

A transfer made in a cycle with ``rst_n`` low is dropped, and so is one
made in the last cycle before ``rst_n`` falls, which is then in stage 1.
Its data still moves to ``attr_out_data`` with ``attr_out_valid`` low. A
transfer in the first cycle with ``rst_n`` high passes. While
``attr_out_valid`` is low, ``attr_out_data`` holds its value, and an idle
bus clocks only its two valid registers.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ``scan_en``
     - Constraints
   * - ``func``
     - 1.0 GHz
     - 0 by case analysis
     - rast_top.func.sdc
   * - ``scan_shift``
     - 100 MHz
     - 1 by case analysis
     - rast_top.scan_shift.sdc

Every clock gate is an integrated clock gate with its test enable on
``scan_en``, so all gates pass the clock while the chains shift. Every flop
is a scan flop without asynchronous reset. The flow times ``func`` with
``scan_en`` free, so that the shift paths are repaired, and sign-off holds
the case values above. ``scan_en`` itself changes only in scan mode and
its paths have ten functional cycles. The functional comparisons of
sign-off hold ``scan_en`` and the lanes' scan inputs at 0.

There are 32 chains. Chain 2k + j enters at ``scan_in[2k+j]`` on the west
edge and runs through a band of the west region's registers, then half of
lane k's broadcast register, then the lock-up latch ``scan_lockup_<2k+j>``,
then lane k's chain j, and leaves at ``scan_out[2k+j]`` in lane k's row band
on the east edge. The lock-up latch (``DLLx1_ASAP7_75t_L``) sits beside the
last flop of the top's part and is open while the clock is low. It holds
the shift data for half a cycle, because the lanes' registers may be
clocked up to the skew limit after the top's and shift hold at FF would
otherwise fail at the join. A lane's two chains hold the south and the north
half of its flops.

.. list-table:: Chains
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Record
   * - lane
     - 2
     - 3,735 and 3,734
     - Lane routed again with margins after the tree
   * - top, through the lanes
     - 32
     - 4,055 to 4,057
     - Top sign-off, first routed pass

Every chain was shifted through lanes and latches in a gate-level
simulation of the routed top (12,199 cycles, pass) in the run record *Top
sign-off, first routed pass*.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, and no power domain.
Its pins are its M9 straps, 1.6 um wide and full height, each rail's straps
50 um apart and the two rails 25 um apart. The lane's supply pins are its
M5 straps (0.12 um every 5.4 um), which the top reaches from its M6 straps.

The 3% static drop of each rail is shared between the levels, since their
drops add. At most 0.5% may fall inside a lane and 2.5% in the top's grid,
each at the power check's corner. The SRAM is counted at 3 mW. For the
static drop the top is fed at points on its M9 straps every 50 um along
each strap, standing for the package bumps. The points are generated from
the top's grid by scripts/power_sources.tcl into the top's sign-off
configuration, 126 on each rail in this revision.

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Limit
     - Measured
     - Record
   * - lane
     - 0.5%
     - 0.30%
     - Lane routed again with margins after the tree
   * - top
     - 2.5%
     - 7.30% on ``VDD``, 7.59% on ``VSS`` (37.7 to 51.1 mV at the lanes)
     - Top sign-off, first routed pass

The top's drop lies in the narrow upper straps between the feed points and
the lanes' M5 pins (design review, row R23).

Power grid
~~~~~~~~~~

.. note::

   The upper grid is being changed, with denser M6 and M7 straps over the
   lanes and wider M8 and M9 straps (design review, row R23). The table
   below is the grid of flow/rast_top/grid.tcl in this revision. It is the
   only statement of the straps and is replaced as a whole when the grid
   changes.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch a rail pair (um)
     - Offset (um)
     - Covers
   * - M1, M2
     - horizontal
     - 0.018
     - --
     - 0.54
     - 0
     - the top's rows, on the cells' rails
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 1.5
     - the top's rows
   * - M5 (SRAM)
     - vertical
     - 0.12
     - 0.072
     - 2.7
     - 1.0
     - the SRAM's M4 supply pins, 1 um halo
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 10.8
     - 2.7
     - the whole core, lanes included
   * - M7
     - vertical
     - 0.544
     - 0.128
     - 21.6
     - 5.4
     - the whole core
   * - M8
     - horizontal
     - 1.6
     - 1.0
     - 25.0
     - 5.0
     - the whole core
   * - M9
     - vertical
     - 1.6
     - 23.4
     - 50.0
     - 10.0
     - the whole core, supply pins

Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7 (cut pitch 0.34 by
0.08 um), M7 to M8 and M8 to M9 (cut pitch 0.114 um). The lanes' M5 pins
join the M6 straps wherever they cross.

Hand-off views
--------------

``make handoff`` writes the views from the final databases into
build/handoff/ with a file MANIFEST. The manifest names the commit of the
checkout that wrote them (and whether it had local changes), every database
and file that a view was written from with its sha256, and marks as an
estimate each view that rests on the SRAM's typical-only model or on an
abstract.

.. list-table::
   :header-rows: 1

   * - View
     - Written from
     - Rests on
   * - rast_top.gds
     - the top's final DEF, the lane's GDS and the kit's cell GDS
     - estimate, with an empty SRAM cell, since the kit has no layout for
       it
   * - rast_top.lef
     - the top's final database, occupied layers bloated to full
       obstructions
     - exact
   * - rast_top.v
     - the top's final database
     - exact, lanes and SRAM as instances
   * - rast_top.spef
     - the top's final database, extracted with the kit's rules
     - estimate, since wires inside the lanes and the SRAM are not seen
   * - rast_top_ss.lib, _tt.lib, _ff.lib
     - the top's final database and SPEF, one corner a session, with the
       lane's timing model of the same corner
     - estimate, with the SRAM by its typical model at every corner,
       derated 10% each way, and the lanes by their timing models
   * - rast_top.func.sdc, rast_top.scan_shift.sdc
     - the constraints of each mode, read on the final database at SS
     - exact
   * - rast_lane.lef, rast_lane_ss.lib, _tt.lib, _ff.lib
     - the lane's final database and its extracted parasitics
     - exact
   * - rast_lane.gds, rast_lane.v
     - the lane's final DEF and database
     - exact

One SPEF serves SS, TT and FF. The kit's extraction rules hold a single RC
model, so the corners differ only in their cell libraries, and sign-off
also extracts once and times every corner on the same parasitics. For the
lane the flow's SPEF and sign-off's are the same apart from their header.

The Liberty views are written without the constraints' input drivers,
because a timing model would count the driver into every arc, and with
``scan_en`` free, so that the shift arcs exist. The hand-off SDC is written
by the timer from the project's constraints after they were read on the
routed database, so it needs none of the project's Tcl. Its port delays
refer to the clock pin of one register, the one nearest the mean arrival
at SS. Read in a plain timer, the hand-off netlist, SPEF, the lane's SS
Liberty and the ``func`` SDC give the flow's own figures for the final
database (setup -357.0 ps, hold -67.6 ps at SS, run record *Hand-off views
from the second routed pass*).

Not checked and not met
-----------------------

The top is not signed off. The open items stand in the sign-off pending
list with their figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Record
   * - setup at SS
     - -357.0 ps on 786 of 24,491 register endpoints (walker, issue, far
       broadcast registers, prep), -217.2 ps on 205 of 5,426 outputs
     - Top, second routed pass
   * - hold at FF
     - -72.0 ps on 321 endpoints, with no hold repair on the routed top
     - Top, second routed pass
   * - slew
     - 909 pins over 320 ps at SS, worst 1.183 ns at a west lane's scan
       output
     - Top, second routed pass
   * - skew at the port registers, clock slew
     - 126.4 ps at SS (limit 50), 121.0 ps at TT (limit 60)
     - Top, second routed pass
   * - static drop
     - 7.30% and 7.59% (limit 2.5%)
     - Top sign-off, first routed pass
   * - flat timing over both levels
     - skew 283.2 ps at SS, shift hold -87.7 ps at SS
     - Top sign-off, first routed pass

The second routed pass had only its timing, electrical, clock, structure
and equivalence checks run. Its DRC, LVS, routing, power and static drop
were not judged, and its flat timing, scan shift and four-state
simulations were not run. DRC ran on 716 of the 3,577 windows of the first
pass, and LVS traces metal to the cells' pins, since the kit has no LVS
deck. The SRAM has neither layout nor slow and fast timing.

The top's hand-off Liberty was not compared with flat timing over both
levels. The feed points of the static-drop check give ``VSS`` nine of its
ten M9 straps, so the strap nearest the east edge is fed only through the
mesh in that check (run record *Hand-off views from the second routed
pass*). No bench run gives a lane a broadcast beat in the first cycle after
the reset of the lane ends, and in run ``full`` the address pins of the SRAM
change in cycles without a read (the Lemnos-RAST verification, section Reset
and section Toggles).
