Lemnos-RAST interface
=====================

Lemnos-RAST is the coverage stage of one raster engine. It accepts triangle
and configuration packets from setup, walks the 16x16-pixel screen tiles of
each triangle's bounding box that the engine owns, and returns per-lane tile
results to the pixel packer. This document gives every port, packet and beat
format of the top (``rast_top``) and of the coverage lane (``rast_lane``),
and the outcome wherever requests meet on one resource. Field positions are
also given as constants in ``rast_pkg``.

All ports are synchronous to ``clk``. Bit 0 is the least significant bit of
every field. Signed fields are two's complement.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz in ``func``, 100 MHz in ``scan_shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least four cycles
   * - ``engine_id``
     - in
     - 3
     - static strap, which may change only while ``rst_n`` is low
   * - ``setup_valid``
     - in
     - 1
     - a packet is offered on ``setup_data``
   * - ``setup_data``
     - in
     - 512
     - one packet a beat
   * - ``setup_ready``
     - out
     - 1
     - registered, and a packet transfers when valid and ready are both
       high
   * - ``pack_valid``
     - out
     - 16
     - lane k offers a result beat
   * - ``pack_data``
     - out
     - 16 x 320
     - lane k's beat in bits [320k+319:320k]
   * - ``pack_ready``
     - in
     - 16
     - the packer takes lane k's beat
   * - ``attr_in_valid``
     - in
     - 1
     - attribute beat offered
   * - ``attr_in_data``
     - in
     - 256
     - attribute data
   * - ``attr_out_valid``
     - out
     - 1
     - ``attr_in_valid`` two cycles later
   * - ``attr_out_data``
     - out
     - 256
     - ``attr_in_data`` two cycles later
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs, tied low until the chains are stitched

Setup packets
-------------

Every packet is one 512-bit beat. Bits [3:0] give its type: 1 is a triangle,
2 is a configuration packet. Reserved bits are ignored.

Triangle packet
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [3:0]
     - type
     - 1
   * - [19:4]
     - tag
     - returned in every result of the triangle
   * - [31:20]
     - box x0
     - pixel column, unsigned
   * - [43:32]
     - box x1
     - pixel column, unsigned, inclusive
   * - [54:44]
     - box y0
     - pixel row, unsigned
   * - [65:55]
     - box y1
     - pixel row, unsigned, inclusive
   * - [95:66]
     - reserved
     -
   * - [96+96i+23:96+96i]
     - edge i A, i = 0, 1, 2
     - signed 24-bit
   * - [96+96i+47:96+96i+24]
     - edge i B
     - signed 24-bit
   * - [96+96i+95:96+96i+48]
     - edge i C
     - signed 48-bit
   * - [431:384]
     - depth Z0
     - signed 48-bit, 24-bit unorm units with 8 fraction bits
   * - [463:432]
     - depth slope DZX
     - signed 32-bit, same units per pixel
   * - [495:464]
     - depth slope DZY
     - signed 32-bit, same units per pixel
   * - [511:496]
     - reserved
     -

Positions are in 16.8 screen fixed point. A point (X, Y) is given in units
of 1/256 pixel, with the top-left corner of pixel (x, y) at (256x, 256y).
The screen is 4096 x 2048 pixels. Edge i has the value
E_i(X, Y) = A_i X + B_i Y + C_i, with the top-left bias already applied, so a
sample is inside edge i when E_i is at least zero. Setup keeps every edge
value within 48 bits at every point of the closed tiles that the box touches,
their right and bottom edges included. The block computes edge values modulo
2^48 as signed 48-bit numbers.

The depth plane is Z(x, y) = Z0 + DZX x + DZY y at the pixel corner (x, y)
in whole pixels, computed modulo 2^48 as a signed 48-bit number. Setup keeps
the magnitude of Z below 2^47 at every pixel corner of the closed tiles that
the box touches, their right and bottom edges included, so no corner value
wraps.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - type
     - 2
   * - [4]
     - set_samples
     - load the sample count from [5]
   * - [5]
     - samples4
     - 0 for one sample a pixel, 1 for four samples a pixel
   * - [6]
     - set_rate
     - load the per-draw rate from [11:8]
   * - [7]
     - set_combiner
     - load the combiner from [13:12]
   * - [11:8]
     - draw rate
     - rate code
   * - [13:12]
     - combiner
     - 0 keep, 1 replace, 2 min, 3 max
   * - [14]
     - table write
     - write [127:64] to rate-table word [27:16]
   * - [15]
     - reserved
     -
   * - [27:16]
     - word address
     - 0 to 255, and higher addresses are out of range
   * - [63:28]
     - reserved
     -
   * - [127:64]
     - word data
     - sixteen 4-bit rate codes, tile u mod 16 in bits [4(u mod 16)+3:4(u mod 16)]
   * - [511:128]
     - reserved
     -

One packet may set any combination of the fields. After reset the sample
count is one, the per-draw rate is 1x1 and the combiner is keep.

Malformed packets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - type other than 1 or 2
     - accepted and dropped, with no change of state
   * - box with x1 < x0 or y1 < y0
     - accepted and dropped, with no tile and no result
   * - box that holds no tile owned by the engine
     - accepted, with no tile and no result
   * - rate code outside the supported set, as draw rate or table nibble
     - read as 1x1 wherever it is combined
   * - table write with word address 256 or above
     - the write is dropped, and the other fields of the packet still apply

Tiles and ownership
-------------------

Tile (tx, ty) covers pixels 16tx to 16tx + 15 and 16ty to 16ty + 15, with tx
in 0 to 255 and ty in 0 to 127. Engine e owns the tile when tx mod 4 equals
e mod 4 and ty mod 2 equals e div 4. Its local tile (u, v) = (tx div 4,
ty div 2) has its rate in nibble u mod 16 of rate-table word 4v + u div 16.

The tile's edge value is E_i at its top-left corner, (4096 tx, 4096 ty). A
tile passes the corner test when, for every edge,
E_i + 4096 (max(A_i, 0) + max(B_i, 0)) is at least zero, which is E_i at the
tile's corner where the edge is largest.

Walk order
~~~~~~~~~~

The walk visits the owned tiles that the box touches, in rows of increasing
ty and, within a row, columns of increasing tx. A tile is issued when it
passes the corner test. The first owned tile in walk order is issued whether
or not it passes. Because the edges are linear, the passing tiles of a row
form one span.

Rates
~~~~~

A rate code holds log2 of the coarse pixel's width in [3:2] and log2 of its
height in [1:0]. The supported codes are 1x1 (0000), 1x2 (0001), 2x1 (0100),
2x2 (0101), 2x4 (0110), 4x2 (1001) and 4x4 (1010). Each tile's rate is the
combination of the per-draw rate d that the triangle carries and the table
rate t of the tile, after each is read as 1x1 if unsupported:

.. list-table::
   :header-rows: 1

   * - Combiner
     - Result
   * - keep
     - d
   * - replace
     - t
   * - min
     - width code min(d[3:2], t[3:2]), height code min(d[1:0], t[1:0])
   * - max
     - width code max(d[3:2], t[3:2]), height code max(d[1:0], t[1:0])

The result of min and max is always supported. A rate-table word that is
read before it is written is undefined. After a scan shift the rate table is
undefined.

Tile issue
~~~~~~~~~~

One tile is issued every 64 / ``SAMPLE_TESTS`` cycles (two at plan). A tile
whose rate differs from the rate of the tile issued before it, in the same or
an earlier triangle, is issued one cycle later. After reset the previous rate
is taken as 1x1.

Each issued tile goes to the lanes whose 4x4-pixel block holds at least one
pixel of the box. Lane k owns block (bx, by) = (k mod 4, k div 4), pixels
16tx + 4bx to 16tx + 4bx + 3 and 16ty + 4by to 16ty + 4by + 3.

Lane results
------------

For each tile that it receives, a lane tests every sample of its block. A
sample is covered when its pixel lies inside the box and all three edge
values at the sample are at least zero. With four samples a pixel, sample s
of pixel (x, y) lies at (256x + 16 sx_s, 256y + 16 sy_s):

.. list-table::
   :header-rows: 1

   * - s
     - (sx_s, sy_s) in sixteenths of a pixel
   * - 0
     - (6, 2)
   * - 1
     - (14, 6)
   * - 2
     - (2, 10)
   * - 3
     - (10, 14)

With one sample a pixel, sample 0 lies at (8, 8) and samples 1 to 3 are never
covered.

A lane sends a result for the triangle's first issued tile whether or not a
sample is covered, and for every later tile only when at least one sample is
covered. A lane's results leave in the order in which its tiles were issued.
Lanes are independent of each other.

Coarse pixels
~~~~~~~~~~~~~

At rate W x H the block holds (4/W) x (4/H) coarse pixels, numbered
c = cy (4/W) + cx in raster order. Coarse pixel c covers the pixels
(4bx + W cx + i, 4by + H cy + j) for i < W and j < H. The 64-bit coverage
field holds the coarse pixels in order, each as its pixels in raster order
(j, then i), each pixel as its four samples:

    bit 4 (c W H + j W + i) + s

Depth range
~~~~~~~~~~~

Coarse pixel c has the corners (X, Y) = (16tx + 4bx + W cx, 16ty + 4by + H cy),
(X + W, Y), (X, Y + H) and (X + W, Y + H). Let zmin and zmax be the least and
greatest of Z at these corners. Then:

- vmin = floor(zmin / 256) and vmax = ceil(zmax / 256), each clamped to
  0 to 16777215
- with a = v div 256 and b = v mod 256, the range is
  min = a - 1 when 257 b < a, else a, and max = a + 1 when 257 b > a, else a

These equal floor(vmin 65535 / 16777215) and ceil(vmax 65535 / 16777215)
exactly. 16777215 gives 65535, and the range always holds the true depth.

Result beats
~~~~~~~~~~~~

A result is one beat at rates 2x2, 2x4, 4x2 and 4x4 (4, 2, 2 and 1 coarse
pixels) and two beats at 1x1, 1x2 and 2x1 (16, 8 and 8 coarse pixels). Range
r is 32 bits, min in [15:0] and max in [31:16]. Ranges beyond the rate's
count, and all reserved bits, are zero.

.. list-table:: Beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - tile x (tx)
   * - [14:8]
     - tile y (ty)
   * - [15]
     - reserved
   * - [19:16]
     - rate code of the tile, as combined
   * - [20]
     - samples4
   * - [21]
     - a second beat follows (``two_beats``)
   * - [22]
     - first issued tile of the triangle (``first``)
   * - [23]
     - reserved
   * - [39:24]
     - tag
   * - [63:40]
     - reserved
   * - [127:64]
     - coverage
   * - [319:128]
     - ranges 0 to 5, range r in [128+32r+31:128+32r]

.. list-table:: Beat 1
   :header-rows: 1

   * - Bits
     - Field
   * - [319:0]
     - ranges 6 to 15, range r in [32(r-6)+31:32(r-6)]

Order and hazards
-----------------

- Packets take effect in the order in which they are accepted. A
  configuration packet changes the sample count, rate and combiner of the
  triangles accepted after it, and none before it.
- A table write is performed after every table read of the triangles
  accepted before it, and before every read of those accepted after it. No
  tile reads a mix of old and new words.
- The results of each lane are those of the tiles in issue order. The
  relative order of results on different lanes is free.
- The outcome of a reset for the rate table and for a table write is given
  in section Reset.

Acceptance and latency
----------------------

``setup_ready`` is registered. It is high in a cycle only when all of the
following held in the cycle before:

- ``rst_n`` was high and neither the top nor a lane was in reset (section
  Reset)
- no packet was accepted
- no earlier packet was held in the input stage, where a table write waits
  until the table reads of the triangles before it are done
- the preparation stages and the walker were free
- the issue work was at most ``ISSUE_WORK_LIMIT`` (7) cycles

The issue work is two cycles for each tile walked and not yet issued, one
more for each rate change among them, and one for each triangle beat not yet
broadcast. A walked tile counts as a rate change until a cycle after it is
written into the tile queue, when its rate is known. The work is taken two
cycles before the packet transfers, and a tile issued in between still
counts. Seven cycles of work are hidden by the new triangle's own input,
preparation and walk. Configuration packets wait under the same rule.

``setup_valid`` may fall, and ``setup_data`` change, in any cycle before the
transfer.

With every ``pack_ready`` high, the first result beat of every triangle that
has a tile is offered on ``pack_valid`` at most 16 cycles after the cycle in
which the triangle was accepted.

Latency is counted from the rising edge at which ``setup_valid`` and
``setup_ready`` are both sampled high (cycle 0) to the first rising edge at
which a lane's ``pack_valid`` is sampled high with a beat 0 carrying the
triangle's tag and the first bit.

Reset
-----

``rst_n`` is registered once in the top, again beside each lane's broadcast
register and once more inside each lane, and must be held low for at least
four cycles. Work in flight is discarded.

Counting the rising edges that sample ``rst_n``, ``setup_ready`` is low after
the first that samples it low and ``pack_valid`` after the third.
``setup_ready`` rises no earlier than the fourth edge that samples ``rst_n``
high.

- While the top or any lane is in reset, ``setup_ready`` is low.
- While a lane is in reset it asserts neither ``pack_valid`` nor a credit.
- The issue unit holds its credit counters at their reset value and ignores
  credit returns until the lanes' reset has ended.
- Every clock gate of a register that is reset is open while reset is
  active, so those registers are reset whatever their gates' state at power
  up. The attribute data gates are the exception, since their registers have
  no reset.
- Configuration returns to its reset values. The rate table keeps its
  contents. A table write that has transferred is performed, even when a
  reset follows at once.
- The attribute stages' valid registers are cleared by ``rst_n`` itself, so
  the bus is in reset exactly while ``rst_n`` is low. An attribute transfer
  in a cycle with ``rst_n`` low is dropped, and so is one made in the last
  cycle before ``rst_n`` falls, which is still in the first stage then. One
  made in the first cycle with ``rst_n`` high passes.
- A setup packet can be accepted once ``setup_ready`` rises after reset, and
  a result beat is taken in the first cycle in which ``pack_valid`` is high.

Attribute bus
-------------

``attr_out_valid`` and ``attr_out_data`` repeat ``attr_in_valid`` and
``attr_in_data`` two cycles later. The bus has no ready. Each stage's data
registers load only when that stage's incoming valid is high, so while
``attr_out_valid`` is low ``attr_out_data`` holds its value. The one
exception is a transfer dropped at reset while in the first stage. Its data
still reaches ``attr_out_data``, with ``attr_out_valid`` low.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, registered in the top and again beside the lane
   * - ``lane_id``
     - in
     - 4
     - lane number k, tied in the top
   * - ``bcast_wake``
     - in
     - 1
     - high one cycle ahead of ``bcast_valid``
   * - ``bcast_valid``
     - in
     - 1
     - a broadcast beat for this lane
   * - ``bcast_data``
     - in
     - 230
     - triangle or tile beat
   * - ``bcast_credit``
     - out
     - 2
     - registered, output beats returned this cycle (0 to 3)
   * - ``pack_valid``
     - out
     - 1
     - registered, a result beat is offered
   * - ``pack_data``
     - out
     - 320
     - registered result beat
   * - ``pack_ready``
     - in
     - 1
     - the packer takes the beat
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs, tied low until the chains are stitched

Broadcast beats
~~~~~~~~~~~~~~~

Bit 0 of ``bcast_data`` gives the kind: 1 is a triangle beat, 0 a tile beat.
A lane receives a triangle's beat before its first tile of that triangle,
and only when the triangle's box covers a pixel of its block in some owned
tile. A tile beat uses the triangle of the last triangle beat before it.

.. list-table:: Triangle beat
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - 1
   * - [24:1], [48:25]
     - A0, B0
   * - [72:49], [96:73]
     - A1, B1
   * - [120:97], [144:121]
     - A2, B2
   * - [176:145]
     - DZX
   * - [208:177]
     - DZY
   * - [224:209]
     - tag
   * - [225]
     - samples4
   * - [229:226]
     - zero

.. list-table:: Tile beat
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - 0
   * - [48:1], [96:49], [144:97]
     - E0, E1, E2 at the tile's top-left corner
   * - [192:145]
     - Z at the tile's top-left pixel corner
   * - [200:193]
     - tx
   * - [207:201]
     - ty
   * - [211:208]
     - rate, as combined and supported
   * - [215:212], [219:216]
     - box columns inside the tile, first and last (0 to 15)
   * - [223:220], [227:224]
     - box rows inside the tile, first and last (0 to 15)
   * - [228]
     - first issued tile of the triangle (``first``)
   * - [229]
     - zero

Credits
~~~~~~~

The issue unit keeps one credit counter a lane, counted in result beats and
reset to ``LANE_BUFFER_BEATS`` (12), the depth of the lane's output buffer.
It takes a tile's beat count (one or two) from each lane that the tile goes
to, and issues a tile only when every such lane has that many credits. A lane
returns one credit for each beat that leaves on its packer port, and the
tile's whole beat count for a tile that gives no result. ``bcast_credit`` is
the number returned in that cycle. A lane never stalls between its input and
its output buffer.

A lane keeps the fields of its last triangle beat and reads them for a tile
only in the cycle after the beat of the tile is sampled at its input. Each
tile carries the triangle fields that its later stages need. The issue unit
is stricter, as if the lane held two buffers that are read for
``LANE_TRIANGLE_HOLD`` (3) cycles. It sends a triangle beat to a lane only
when no tile of the triangle two beats earlier in that lane was sampled
there in the last three cycles.

A lane receives at most one beat a cycle. Two tile beats reach a lane at
least ``TILE_CYCLES`` (64 / ``SAMPLE_TESTS``, two at plan) cycles apart, and
a triangle beat may come in any cycle between them.

Clock gating
~~~~~~~~~~~~

Every clock gate of a lane is enabled from a register of that lane. The
lane's root gate is open while the lane holds a tile, a result or a credit to
return, in the cycle after ``bcast_wake``, and while the lane is in reset.
``pack_ready`` selects the output register's load and reaches no gate
enable.
