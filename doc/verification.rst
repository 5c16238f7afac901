Lemnos-RAST verification
========================

The top-level testbench ``rast_tb`` (tb/rast_tb.sv) places ``rast_top`` once,
as ``dut``, and checks it at its ports against the reference model. The model's
case generator (model/gen_cases.py) writes one case for each run in
tests/cases/NAME/: the packets to send, and for every lane the expected beat
count, the hash of the beat stream and the first 256 beats. A case may also
name one triangle whose beats must leave every lane without a gap. The bench
knows nothing of the RTL beyond the ports given in the interface
specification, and it is built with Verilator (``--binary --timing``).

Running
-------

The sign-off command builds the bench and runs it once for each run below, from
the repository root::

    signoff run signoff/rast_top.toml --only bench

A run is selected with ``+test=NAME`` and reads its case from tests/cases/NAME/.
The clock period comes from ``+period_ns`` (1.0 by default). A run passes when
its last line is ``BENCH PASS``. Every failure prints its cause, the worst
latency seen so far and ``BENCH FAIL``, and ends the run.

Stimulus
--------

Inputs are driven on the falling edge of ``clk`` and outputs are sampled on
the rising edge, because the clock gates in the design race with inputs that
change on the rising edge. Each run starts with ``rst_n`` low for eight
cycles, with ``engine_id`` taken from the case. ``scan_en`` and ``scan_in`` are
held at zero.

Packets are offered in case order. Once offered, a packet is held with its data
unchanged until it is accepted, except that ``setup_valid`` may fall in a cycle
in which ``setup_ready`` is low. Runs with gaps insert random gaps of one to
three cycles and occasional gaps of 20 to 80 cycles.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Result beats
     - Each beat taken on lane k (``pack_valid`` and ``pack_ready`` high at a
       rising edge) is the next beat of the expected stream of that lane. The
       first 256 beats of a segment are compared whole, and all beats enter
       the hash of the lane. At the end, the count and hash of each lane
       equal those of the case.
       A lane that offers a beat beyond its expected count fails at once.
   * - Lane port protocol
     - While ``pack_valid`` is high and ``pack_ready`` low, the next cycle
       keeps ``pack_valid`` high and ``pack_data`` unchanged. Outside reset,
       ``pack_data`` does not change between two cycles in which
       ``pack_valid`` is low, because the output register loads only with a
       beat.
   * - First results
     - The number of triangles that return a beat 0 with the first bit set
       equals the model's count of triangles with an issued tile.
   * - Latency
     - For each triangle, the cycles from the edge at which it is accepted to
       the first edge at which some lane offers its beat 0 with its tag and
       the first bit. A latency is counted only when every ``pack_ready`` was
       high for the 64 cycles before acceptance and stays high until the
       result. A counted latency above 16 fails the run. Every run prints
       ``FIGURE latency_cycles`` with the worst counted latency (0 if none).
   * - Reset
     - ``setup_ready`` and ``pack_valid`` must be low after the edges given
       in the interface specification, section Reset, so each is sampled
       low from the next edge on. Both must also be sampled low at the first
       two edges that sample ``rst_n`` high, and ``setup_ready`` must rise
       within 32 cycles after reset.
   * - Attribute bus
     - ``attr_out_valid`` equals ``attr_in_valid`` of two cycles earlier,
       except that a transfer made while ``rst_n`` is low, or still in the
       first stage when ``rst_n`` falls, is dropped.
       ``attr_out_data`` is compared whenever ``attr_out_valid`` is high.
   * - Watchdog
     - A run fails after 200,000 cycles, after 20,000 cycles without an
       accepted packet or a taken beat while work remains, or when no lane
       offers a beat for 3,000 cycles while beats are still expected.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Run-specific checks
     - Review findings
   * - ``full``
     - Large triangles at 1x1 with four samples on engine 0, offered back to
       back, every lane ready.
     - Prints ``FIGURE sustained_cycles`` (first acceptance to the last
       expected beat), ``sustained_tiles``, ``sustained_rate_changes`` and the
       tile rate ratio. Power workload for full load.
     - R1, R2, R9
   * - ``walk``
     - The three large triangles of ``full`` on engine 3, back to back.
     - Tile rate ratio cycles / (2 tiles + rate changes) at most 1.02.
     - R1, R9
   * - ``idle``
     - No packets for 4,000 cycles after reset.
     - No ``pack_valid`` at any time, ``setup_ready`` high once it has risen,
       ``attr_out_valid`` low. Power workload for idle.
     - none
   * - ``partial``
     - Small triangles at 4x4 that touch about a quarter of the lanes, back to
       back, every lane ready.
     - Common checks only. Power workload for partial load, whose activity
       shows the lanes outside every box.
     - R12
   * - ``stall_one``
     - Mixed triangles and rates with setup gaps. The busiest lane's
       ``pack_ready`` alternates between long low periods (150 to 600 cycles),
       random toggling and high. Attribute traffic throughout. The run
       ends with a section for each lane: the lanes are drained, the lane's
       ``pack_ready`` is held low, a triangle takes its twelve credits, and
       boxes that stop one lane row or column short of it follow on every
       side.
     - Common checks. While a lane is held, every other lane takes all its
       beats of the section (no 400-cycle stretch without progress), and the
       held lane still offers a beat when the section ends.
     - R10 (credits under a long stall)
   * - ``stall_all``
     - All ``pack_ready`` random, held, or all low for 100 to 400 cycles, with
       setup gaps and attribute traffic.
     - Common checks.
     - R2
   * - ``config``
     - Configuration packets and rate-table writes between and right behind
       triangles, every combiner with every rate pair, rewritten words, words
       that change at u = 15 to 16. All ``pack_ready`` low for 20 to 80 cycles
       at a time, so that tiles wait for credits.
     - Common checks.
     - R6, R7, R8
   * - ``depth``
     - Depth planes at the clamps (0xFFFFFF, 0xFFFF01, 0x800000, both clamps in
       one coarse pixel), one and four samples, boxes at every screen edge and
       corner, every rate.
     - Common checks.
     - R4
   * - ``malformed``
     - Unknown packet types, inverted boxes, boxes without an owned tile,
       unsupported rate codes, table writes at addresses of 256 and above,
       mixed with good packets, with setup gaps and attribute traffic.
     - Common checks.
     - none
   * - ``attr``
     - Random attribute data for at least 3,000 cycles, back to back, sparse and
       idle in turn, with setup gaps and the case's packets.
     - At least 100 attribute transfers checked.
     - R10 (attribute bus)
   * - ``reset``
     - Segment A, then ``rst_n`` low for exactly four cycles while its results
       are leaving. Once segment A's last packet is accepted, ``rst_n`` falls
       in the cycle after the first one in which a lane offers a beat, or
       earlier when a lane has taken 200 beats. The run fails when no beat is
       offered within 64 cycles of the last packet. Attribute transfers are
       made in every cycle from the offer of segment A's last packet to the
       third cycle after the reset. Segment B is offered from the first cycle
       after ``rst_n`` rises. Once half of it is accepted, the busiest lane of
       segment B is stalled for 200 cycles. Segment A ends with a band of 21
       tiles at 1x1, so that the reset meets tiles waiting in the queue and
       a beat in both broadcast copies.
     - Beats taken before the reset are a prefix of segment A on every lane.
       Segment B's beats, counts and hashes match exactly. The reset window
       and attribute checks above.
     - R10, R32
   * - ``latency``
     - Directed cases on engine 0, every lane ready. A triangle whose box
       spans more than 16 screen tiles is offered only after the lane ports
       have been quiet for 64 cycles and ``setup_ready`` is high, so each
       large triangle starts alone. Every other packet follows at once, which
       puts the small triangle right behind a large one, the three one-tile
       triangles in one block and the triangle behind a full queue. Two more
       large triangles end in tiles that drain the issue work two cycles at
       a time, then three and two, so that the small triangle behind each is
       taken with the work at the acceptance limit or one below, and with a
       rate change on its first tile. The first is held back at a work of
       8, four tiles with one just issued, and the second is taken at a
       work of 7, three tiles and a rate change with one just issued. The
       run ends with a band of 40 tiles at 1x1 that covers every block.
     - Every triangle with an issued tile has a counted latency, at most 16.
       Each lane takes at least 48 beats of the band, in as many
       consecutive cycles, so that no tile of it waited for credits.
     - R1, R2, R3, R5, R15, R25, R29, R32

Finding R11 (scan shift hold at the chain joins) is covered by the timing
sign-off in ``scan_shift`` and the scan shift simulation, not by this bench.
R8 (an undefined rate table at power up) is covered where the gate-level runs
start from random and all-ones states, since every case writes the table words
that it reads before using a combiner other than keep.

Reset
-----

The block has one clock and one reset. The lanes' reset is registered from
``rst_n`` in the top, so a lane is never reset alone, and the lane is
tested where it stands, with its sign-off bench taking lane 0 of these runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Case
     - Run
     - What is checked
   * - top
     - reset in mid-traffic
     - ``reset``
     - ``rst_n`` falls while results are leaving and attribute transfers
       are made in every cycle. Beats taken before the reset are a prefix of
       segment A, segment B's beats match exactly, and the reset window and
       attribute rules hold.
   * - top
     - access in the first cycle after reset ends
     - ``reset``, and every run with packets after its initial reset
     - A setup packet is offered in the first cycle with ``rst_n`` high and
       must wait for ``setup_ready``. In ``reset`` an attribute transfer is
       made in that cycle and must pass. ``pack_ready`` is high throughout,
       and ``pack_valid`` is held to the reset check of every run.
   * - lane
     - reset in mid-traffic
     - ``reset``
     - Every lane takes tiles in the last cycles before its own reset
       arrives, two cycles after the top's, so each lane is reset with tiles
       in flight. Segment B's beats on every lane match exactly.
   * - lane
     - access in the first cycle after reset ends
     - none
     - Miss. No run gives a lane a broadcast beat in the first cycle after
       the lane's reset ends. In the top this cannot happen, because
       ``setup_ready`` rises only after the reset of the lanes has ended and
       a packet takes eight cycles to reach a lane. In run ``reset`` the
       first beat arrives eleven cycles after the reset of the lanes ends
       (run record *Toggle check over the three workloads*). The lane has
       no bench of its own that drives its ports directly.

Toggles
-------

``make check-toggles`` (scripts/lane_toggles.py) runs ``full``, ``idle``
and ``partial`` on the RTL with a Verilator trace and holds every lane and
the top's stages still while they have no valid data. A lane is quiet once
its wake, valid, credit and result nets have been low for six cycles. Each
broadcast register, attribute stage and the rate table is quiet one cycle
after its valids fall, prep one cycle after, the walker two cycles after,
since its depth runs one step behind, and the issue unit three cycles
after, since it counts each lane's recent tiles down for three cycles.
While an owner is quiet none of its nets may change, the input ports of a
top stage excepted, since the stage before it drives them. The lane inputs
count. Each lane must also take exactly the broadcast beats that the model
gives for it, a lane outside every box may not toggle at all, and in a run
without packets every lane and stage must stay quiet throughout. The input
stage is not held, since ``setup_ready`` follows the acceptance rule
whenever the core empties.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``idle``
     - pass, every lane and stage quiet in all 4,060 cycles
   * - ``partial``
     - pass, each lane quiet in 1,324 of 2,764 cycles
   * - ``full``
     - fail. The SRAM address of the rate table changes 107 bits in cycles
       without a read, because the walker loads its output register on every
       step of a span search and ``read_addr`` follows it. The SRAM is not
       enabled in those cycles. No other net of a quiet lane or stage
       changes.

The figures are from the run record *Toggle check over the three
workloads*. The miss in ``full`` stands in the sign-off pending list. With
the clock gates of the broadcast registers and the attribute stages held
open in a copy of the RTL, the check fails in ``partial`` and ``idle`` on
the broadcast inputs of every lane and on the gated clocks of those stages.

Coverage
--------

Together the runs reach every line and branch of the lane, and every line
and every branch but one of the top. That branch holds a packet in the skid
register of ``rast_input``, which no input can cause, because
``setup_ready`` rises only when the skid and everything behind it up to the
walker are empty. It is excluded, with this reason, in the top's sign-off
configuration.

Limits
------

Beats after the first 256 of a lane's segment are checked by hash and count
only, so such a mismatch is reported at the end of the run without its beat
index. In the ``reset`` run, segment A's beats taken before the reset are
checked beat by beat, which needs them to fall within the stored 256. The
bench fails the run when they do not. ``attr_out_data`` is not checked while
``attr_out_valid`` is low. No run tests a lane's broadcast port in the first
cycle after the lane's reset ends (section Reset). The reset check samples
``setup_ready`` low only up to the second edge that samples ``rst_n`` high,
so it would pass a rise earlier than the interface specification allows.
