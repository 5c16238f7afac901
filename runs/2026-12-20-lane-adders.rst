Lane adders
===========

The lane's synthesized netlist had 67,190 logic cells (70,233 with buffers
and ties) against the sign-off bar of 66,000, 1.5 times the planned 44,000.
Synthesis mapped every adder as Kogge-Stone, and 110 of the lane's 168
adders are 34 bits wide, so the prefix trees made up most of the excess.
The placed lane's worst paths were not adders: the worst is ``pack_ready``
into the output register, and the worst register-to-register path the
high-fanout ``u_edge.first_valid`` select into the depth sums.

The lane now maps its adders as Han-Carlson (flow/lcu_han_carlson.v), which
has half the prefix cells of Kogge-Stone for one more level. The top keeps
Kogge-Stone, because its worst path starts in the walker's arithmetic and
Han-Carlson saved it no cells (37,215 against 37,042). The map was proved
equal to Yosys's own adder for every width from 1 to 48 with a carry input,
and a broken copy of it failed that proof.

.. list-table::
   :header-rows: 1

   * - Lane, SS, placement
     - Kogge-Stone
     - Han-Carlson
   * - logic cells (synthesized cells)
     - 67,190 (70,233)
     - 55,975 (58,525)
   * - synthesized cell area (um2)
     - 8,312
     - 7,278
   * - worst setup slack, TNS
     - +43.1 ps, 0
     - +41.3 ps, 0
   * - worst register-to-register slack
     - +55.6 ps
     - +51.7 ps
   * - hold slack, ideal clock
     - +17.7 ps
     - +11.7 ps
   * - placed utilization of the core
     - 63%
     - 57%

Other settings tried: a plain Brent-Kung map gave 53,496 cells and +17.6 ps;
Kogge-Stone kept only for the 39-bit depth sums gave 57,413 cells and was not
placed; ABC's delay target (``map -D 800``) changed nothing. Each setting was
placed once.

The lane outline stays as derived from the Kogge-Stone netlist, so the
placed cells fill 57% of the core before the clock tree and hold repair,
which add to it.
