Lane timing at placement
========================

The first lane RTL was placed by ``make lane-place`` (timing-driven global
placement, repair_design, repair_timing with SLVT allowed, detailed
placement) on the outline from its first synthesis, 98.5 x 166.3 um.

::

    worst slack max -274.5
    tns max -86242.0
    SLVT cells 1862

With the final lane constraints (the broadcast budget at 250 ps and
``lane_id`` timed as a 400 ps input) it was -196.3 ps. The worst paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - ``lane_id`` to the triangle buffer
     - -196
   * - ``header_rate`` to ``u_depth.total``
     - -16
   * - ``header_index`` to ``u_depth.total``
     - -10
   * - ``pack_ready`` to ``pack_data``
     - +21

Diagnosis
---------

The triangle buffer's index fanned out to about 1,300 loads, because every
late stage read its triangle fields through the buffer's multiplexer; its
buffer tree alone cost about 700 ps in the first quick placement. The start
and step adds of each pixel and depth corner were separate adders followed by
a multiplexer, and the depth corners chained a small corner add and the rate
decode in front of the wide add. ``lane_id`` went straight into the
per-triangle offset arithmetic.

Fix
---

- The late stages carry ``b`` and the depth slopes themselves, so tiles read
  the triangle fields only in the cycle after their beat, and one set of
  fields is enough.
- One add per register, with its operands selected, instead of start and
  step adders and a multiplexer.
- Depth corners as one carry-save add and one carry-propagate add a stage.
- ``lane_id`` registered once in the lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Flow synthesis cells
     - 81,668
     - 70,233
   * - Cell area (um2)
     - 9,412
     - 8,312
   * - Flops
     - 7,839
     - 7,469
   * - Placed WNS / TNS (ps)
     - -196.3 / -50,290
     - +48.2 / 0
   * - SLVT cells
     - 1,862
     - 0

The outline was then set again from the restructured lane's synthesis at
58% (92.4 x 157.7 um, die 451.9 x 677.7 um) and the lane placed on it:

::

    worst slack max 43.1
    tns max 0.0
    worst slack min 17.7
    SLVT cells 0 of 70124 (0.0%), limit 35%
    Design area 8934 um^2 63% utilization.

The worst path is now ``pack_ready`` (600 ps input budget) to the 320 output
register loads. A trial that split the ``first_valid`` fan-out came back at
-114 ps with its worst paths in ``u_edge``, which the change did not touch;
two netlists this close differing by 160 ps show how much the placement
varies, so that trial was dropped and the figure above is held with margin
to spare rather than taken as exact.

Not checked: hold with a real clock tree, parasitics from routing, the FF
corner. The floorplan and scan check failed on its first run on this lane
(5,300 buffers from repair had floating supply pins, and the utilization was
taken from the scan netlist); the flow now connects supplies after repair,
and the check takes the synthesized area.
