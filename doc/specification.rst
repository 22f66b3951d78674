DMS partition specification
===========================

The DMS partition turns a stripe of raw Bayer pixels into denoised YCbCr at one
pixel per ``clk_pix`` cycle. Two copies sit in the camera control unit, one per
eye, between the raw front end on the west and color and tone processing on the
east. The block is one hardened level, ``dms``, closed flat in ASAP7 at 1.1 GHz
with 24 single-port ``fakeram_256x64`` macros. Because it has no hardened
level below it, sign-off times it flat as one netlist, and no timing run across
a hierarchy is needed.

The line-memory window with register chains on each memory output, the
threshold-gated choice of interpolation direction, color-difference
interpolation of red and blue, and mirrored borders follow *A 30-frames/s
megapixel real-time CMOS image processor* (IEEE Journal of Solid-State
Circuits, November 2000), sections II and V. The ports, registers and protocols
are in the interface description (``doc/interface.rst``).

Data flow
---------

Rows are counted within a stripe from 0 at the top. While input row ``y`` is
arriving, each windowed stage reads its upper rows from its own line store, so
the vertical radii of the windows add up to the row delay of the block.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Rows used
     - Output row
     - Macros
   * - ``pix_in``
     - input register, 4-entry FIFO
     - y
     - y
     -
   * - ``pipe_ctrl``
     - advance enable, stripe position, virtual rows, drain, stripe errors
     -
     -
     -
   * - ``raw_store``
     - raw lines, 5 pixels a word, 5x5 window for ``green_interp`` and a
       lagging 3x3 window for ``rb_refine``
     - y-5 .. y
     -
     - 6
   * - ``green_interp``
     - green estimates, direction hints, color differences
     - y-4 .. y
     - y-2
     -
   * - ``diff_store``
     - 4 lines of each difference plane, 5 per word, 5x5 windows
     - y-6 .. y-2
     -
     - 8
   * - ``var_blend``
     - 5x5 variances from column sums, blend weight, 3x3 of blended
       differences
     - y-6 .. y-2
     - y-4
     -
   * - ``rb_refine``
     - final green, red and blue by color differences
     - y-5 .. y-3
     - y-4
     -
   * - ``csc``
     - RGB to YCbCr by a programmable matrix, 10-bit results
     - y-4
     - y-4
     -
   * - ``luma_store``
     - 4 luma lines, 6 per word, 5x5 window
     - y-8 .. y-4
     -
     - 4
   * - ``chroma_store``
     - 3 lines of Cb and of Cr, 6 per word, 3x3 windows
     - y-7 .. y-5
     -
     - 6
   * - ``luma_nr``
     - edge-aware luma filter with ``LUMA_TAPS`` range-weighted taps
     - y-8 .. y-4
     - y-6
     -
   * - ``chroma_nr``
     - 3x3 chroma filter with false-color suppression at luma edges
     - y-7 .. y-5
     - y-6
     -
   * - ``pix_out``
     - output register, 4-entry FIFO, TUSER and TLAST
     -
     - y-6
     -
   * - ``cfg_regs``, ``cfg_cdc``
     - register file on ``clk_cfg``, staged and committed banks, handshake to
       the active bank on ``clk_pix``, status back
     -
     -
     -

The output row trails the input by six rows. The horizontal pipeline is
budgeted at 64 cycles.

Sizes and margins
-----------------

Stage budget
~~~~~~~~~~~~

The slow-corner period of 909 ps loses 27 ps of setup uncertainty, 30 ps of
margin kept for the kit update, 24 ps of scan-flop setup, about 89 ps of
derated clock-to-output (SDFHx1, LVT, SS) and about 15 ps of derate on the
clock branches. That leaves 724 ps, and the 5% derate on the logic itself
leaves about 690 ps of logic a stage.

Latency and drain
~~~~~~~~~~~~~~~~~

Output row ``r`` is computed while input row ``r + 6`` arrives: two rows each
for the green window, the difference windows and the luma window. The
horizontal pipeline adds a fixed number of beats, 55 at ``LUMA_TAPS`` = 13
(2 in ``pix_in`` and ``pipe_ctrl``, 4 in each store window, 3 in
``green_interp``, 12 in ``var_blend``, 6 in ``rb_refine``, 5 in ``csc``, 11 in
``luma_nr`` and the output register). A pixel therefore leaves ``6 W + 55``
cycles after it arrived while the pipeline is not stalled. At ``W`` = 1,280
that is 7,735 cycles against the limit of ``8 W + 96`` = 10,336, and at ``W`` =
64 it is 439 against 608. The drain after the last input pixel takes the same
``6 W + 55`` cycles, within the bound of ``6 (W + 8) + 64``.

Memory access schedule
~~~~~~~~~~~~~~~~~~~~~~

In the luma, difference and chroma stores every macro reads word ``w + 1``
after the first beat of word ``w``. The word moves from the capture register to
the macro's current-word register after the last beat of word ``w``, at least
four beats later. The macro of the newest row writes the completed word after
its last pixel, at the address of the oldest row, which was read before. Reads
and writes never fall in the same beat. Word 0 of a row is never read back: a
head register per macro keeps it from the write data, so a partial last word of
one pixel needs no read at the line change.

In the raw store the write and the green window's reads never share a macro.
The lagging read for ``rb_refine`` asks for word ``u + 2`` at the last beat of
word ``u``, and for word 1 in the beat before a line starts. When the write or a
green read holds that macro, it waits one beat, which is always free. Its data
goes into a next-word register per macro in the cycle that it arrives, so stalls
of the advance enable never lose it. The rows that the lagging read needs are
still held while its lag behind the input, four rows up, is less than ``W + 9``
beats. The pipeline keeps it at 23 beats (4 in the raw window, 3 in
``green_interp``, 4 in the difference window and 12 in ``var_blend``).

Die size
~~~~~~~~

The core is a 2:1 rectangle sized so that standard cells and macros fill 54% of
it, measured on the synthesized netlist after scan replacement. On the frozen
RTL at ``LUMA_TAPS`` = 13, 12,725 um2 of cells and 16,854 um2 of macros give a
core of 331.56 x 165.78 um in a die of 340.2 x 170.1 um (53.81%, run 9 in
``runs/``). The macro bands take 42 um at the north and south edges, which
leaves a center band of about 70 um for the logic.

Size
~~~~

The first synthesis at ``LUMA_TAPS`` = 25 gave 90,322 standard cells, and
``LUMA_TAPS`` = 13 gave 79,768, the count nearest the planned 50,000 cells. The
pipeline stages that placement called for, and the area script of the mapper,
bring the frozen RTL to 86,259 cells after synthesis (run 9). The line stores with their packing,
head and window registers take about 22,000 cells, ``var_blend`` about 20,500
and ``luma_nr`` about 11,800.

Pixel algorithm
---------------

This section defines the output exactly. The reference model
(``model/dms_model.py``) implements it, and the RTL must equal it bit for bit.

Notation
~~~~~~~~

All arithmetic is on integers. ``a >> n`` is the arithmetic shift right, that
is, the floor of ``a / 2^n``. ``clamp(a, lo, hi)`` limits ``a`` to the range.
``bitlen(a)`` is the number of bits of a non-negative ``a`` (0 for 0). A window
sample ``v[i][j]`` lies ``i`` rows below and ``j`` columns right of the center,
so ``v[0][0]`` is the center.

Borders
~~~~~~~

Every window reads its own input plane with mirrored borders. For a stripe of
``W`` x ``H`` pixels, the sample at row ``r + i`` and column ``c + j`` is taken
from row ``m(r + i, H)`` and column ``m(c + j, W)``, where ``m(k, N) = -k`` for
``k < 0``, ``2(N - 1) - k`` for ``k >= N``, and ``k`` otherwise. A plane that a
stage computes is mirrored as computed; the planes of earlier stages are not
recomputed at mirrored positions. Mirroring keeps the Bayer phase, because
every reflection moves a sample by an even distance.

Bayer phase
~~~~~~~~~~~

The color of the pixel at row ``r`` and column ``c`` follows from the 2-bit
``CFA`` code ``p`` (0 RGGB, 1 GRBG, 2 GBRG, 3 BGGR). With ``a = r[0] ^ p[1]``
and ``b = c[0] ^ p[0]``, the pixel is red for ``(a, b) = (0, 0)``, blue for
``(1, 1)``, green in a red row for ``(0, 1)`` and green in a blue row for
``(1, 0)``.

Green interpolation
~~~~~~~~~~~~~~~~~~~

On the 5x5 raw window ``v`` with center ``C = v[0][0]``, the horizontal and
vertical estimates of the color that the center lacks along each direction are::

    eh = clamp((2 (v[0][-1] + v[0][1]) + 2 C - v[0][-2] - v[0][2] + 2) >> 2, 0, 4095)
    ev = clamp((2 (v[-1][0] + v[1][0]) + 2 C - v[-2][0] - v[2][0] + 2) >> 2, 0, 4095)

At a red or blue center ``eh`` and ``ev`` estimate green, and at a green center
they estimate the other color of that row or column. The difference planes hold
green minus the other color::

    dh = clamp(eh - C, -1024, 1023), dv = clamp(ev - C, -1024, 1023)   (red or blue center)
    dh = clamp(C - eh, -1024, 1023), dv = clamp(C - ev, -1024, 1023)   (green center)

The gradients and direction hints are::

    gh = |v[0][-1] - v[0][1]| + |2 C - v[0][-2] - v[0][2]|
    gv = |v[-1][0] - v[1][0]| + |2 C - v[-2][0] - v[2][0]|
    hint_h = gv > gh + GREEN_THRESHOLD     (red or blue center only)
    hint_v = gh > gv + GREEN_THRESHOLD     (red or blue center only)

Both hints are 0 at a green center.

Variance and blend
~~~~~~~~~~~~~~~~~~

On the 5x5 windows ``h`` of ``dh`` and ``u`` of ``dv``::

    vh = 25 * sum(h^2) - sum(h)^2,  vv = 25 * sum(u^2) - sum(u)^2
    k  = max(0, bitlen(max(vh, vv)) - 8)
    a  = vh >> k,  b = vv >> k
    wh = 256 if hint_h; 0 if hint_v; 128 if a + b = 0; else floor(256 b / (a + b))
    wv = 256 - wh

The hints are those of the center. The blended differences of the 3x3 around the
center all use the center's weight, because the neighbours' own weights would
need difference rows that no store holds::

    bd[i][j] = (wh * h[i][j] + wv * u[i][j] + 128) >> 8,   -1 <= i, j <= 1

Red and blue refinement
~~~~~~~~~~~~~~~~~~~~~~~

On the 3x3 raw window ``q`` and the blended differences ``bd``, each red or
blue sample ``n`` gets a green ``g_n = clamp(q_n + bd_n, 0, 4095)`` and a color
difference ``cd_n = g_n - q_n``. A green sample keeps ``g_n = q_n``. The center
keeps its own color and its green ``G = g_c``, and the missing colors are::

    red center:    R = q_c,  B = clamp(G - ((cd[-1][-1] + cd[-1][1] + cd[1][-1] + cd[1][1] + 2) >> 2), 0, 4095)
    blue center:   B = q_c,  R = the same expression for red
    green, red row:  R = clamp(G - ((cd[0][-1] + cd[0][1] + 1) >> 1), 0, 4095)
                     B = clamp(G - ((cd[-1][0] + cd[1][0] + 1) >> 1), 0, 4095)
    green, blue row: R and B exchanged

Color space conversion
~~~~~~~~~~~~~~~~~~~~~~

With signed 12-bit coefficients ``CSC_COEF0`` to ``CSC_COEF8`` in rows of three
and signed 11-bit offsets ``CSC_OFFSET0`` to ``CSC_OFFSET2``::

    Y  = clamp(((c0 R + c1 G + c2 B + 1024) >> 11) + o0, 0, 1023)
    Cb = clamp(((c3 R + c4 G + c5 B + 1024) >> 11) + o1, 0, 1023)
    Cr = clamp(((c6 R + c7 G + c8 B + 1024) >> 11) + o2, 0, 1023)

The reset values give BT.709 at full range: a coefficient of 512 is a gain of 1.

Luma filter
~~~~~~~~~~~

On the 5x5 luma window ``y`` with center ``y_c``, the tap set is the whole 5x5
for ``LUMA_TAPS`` = 25, the 5x5 without its corners for 21, and the diamond
``|i| + |j| <= 2`` for 13::

    w_t  = LUMA_WEIGHT[min(|y_t - y_c| >> LUMA_SHIFT, 15)]
    S    = sum(w_t),  N = sum(w_t * y_t)
    Yout = y_c if S = 0, else floor((2 N + S) / (2 S))

Chroma filter
~~~~~~~~~~~~~

On the 3x3 windows of Cb and Cr and the luma window ``y`` of the same center::

    E   = max(|y[0][1] - y[0][-1]|, |y[1][0] - y[-1][0]|)
    avg = (sum of the 9 samples * 7282 + 32768) >> 16   if CHROMA_ENABLE, else the center sample
    k   = 0 if E <= CHROMA_EDGE_THRESHOLD, else min(16, (E - CHROMA_EDGE_THRESHOLD) >> CHROMA_EDGE_SHIFT)
    out = 512 + (((avg - 512) * (16 - k)) >> 4)

Output word
~~~~~~~~~~~

``m_axis_tdata`` carries ``Yout`` in bits 9:0, Cb in 19:10, Cr in 29:20 and
zero in 31:30.

Pipeline control
----------------

Advance and beats
~~~~~~~~~~~~~~~~~

Every ``clk_pix`` unit moves by one beat in a cycle in which its copy of the
advance enable is high. The enable is one register in ``pipe_ctrl``, replicated
once a unit, and it drives clock-gate enables and the memory request logic of
the stores. It is high when the output
FIFO has room for the beat that may leave the pipeline, and either a pixel is
waiting in the input FIFO or the stripe is in its drain.

A beat carries a position (``pos_t``): a ``live`` bit, the row and the column,
in the coordinates of the stream that carries it. ``pipe_ctrl`` numbers the
input beats of a stripe row by row, ``H`` real rows and then the virtual rows
``H`` to ``H + 5`` for the bottom border, followed by further virtual beats
until the last pixel has entered the output FIFO. Each windowed stage passes the
positions on with its own row and column offsets, and a stage reads no data
from a row at or beyond ``H``. The ``live`` bits are reset, and a unit's clock
gate is enabled by ``adv | rst`` so that the reset reaches them; no other
datapath register has a reset.

Line stores
~~~~~~~~~~~

Each line store is a ring of macros, one row a macro. Row ``r`` is held in macro
``r mod N`` of a ring of ``N``. The macro that holds the oldest row is read a
word ahead of use and then written with the newest row at the same address.
A row of a stripe of width ``W`` fills ``ceil(W / P)`` words from address 0,
where ``P`` is the packing (5 or 6 pixels), and a width that is not a multiple
of ``P`` leaves a partial last word.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Word
     - Rows held while input row r arrives
   * - raw
     - 6
     - 5 x 12 bits
     - r-6 .. r-1, row r-6 being overwritten
   * - difference
     - 8
     - 5 x 11 bits and 5 hint bits, one plane a macro
     - r-4 .. r-1 of each plane
   * - luma
     - 4
     - 6 x 10 bits
     - r-4 .. r-1
   * - chroma
     - 6
     - 6 x 10 bits, Cb and Cr in separate macros
     - r-3 .. r-1

A macro needs two accesses in each word of ``P`` beats, one read and one write,
and the raw store's, which also serves ``rb_refine``, needs three. The window
registers hold the columns of two rows at once, so that the first columns of a
row can enter while the last outputs of the previous row still use mirrored
columns. The advance enable never waits for a macro.

Stripe sequence
~~~~~~~~~~~~~~~

A stripe opens when the port takes a beat with TUSER, and closes when its
last pixel has left on ``m_axis``. ``pix_in`` counts its beats from that
moment, and ``pipe_ctrl`` starts it when the beat reaches the head of the
input FIFO. The active parameter set is copied only while neither holds a
stripe open. While no stripe is open, beats without TUSER are taken and
dropped. The drain of the six virtual rows and the pipeline takes at most
``6 (W + 8) + 64`` cycles after the last input pixel, with ``s_axis_tready``
low.

Memories
--------

Every macro stands behind ``sram_line``. Its address, write data, write enable
and chip enable are launched from falling-edge registers, which gives half a
period of hold margin against the macro's 50 ps hold requirement. A request
presented in cycle ``n`` reaches the macro at the rising edge that ends cycle
``n``, and the read data stands in ``sram_line``'s capture register from cycle
``n + 2``. The capture register is loaded by a rising-edge copy of the read
request, not by the advance enable. A request is a pulse of one cycle.

The kit's simulation model of ``fakeram_256x64`` ORs every write into the old
word, so every simulation uses the project's own model
(``tb/models/fakeram_256x64.v``): the LEF's pins, plain writes, and unknown read
data after a cycle without ``ce_in``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
   * - ``clk_pix``
     - 909 ps (1.1 GHz)
     - every unit but ``cfg_regs``, and all 24 macros
   * - ``clk_cfg``
     - 5 ns (200 MHz), asynchronous to ``clk_pix``
     - ``cfg_regs``, the ``clk_cfg`` half of ``cfg_cdc``

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Case analysis
   * - ``func``
     - ``constraints/func.sdc``
     - ``clk_pix`` 909 ps, ``clk_cfg`` 5 ns
     - ``scan_en`` = 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - both 10 ns
     - ``scan_en`` = 1

Each reset port is synchronized for assertion and release by a two-flop
``sync_2ff`` of scan flops in its own domain, followed by one more stage, and
the logic uses the result synchronously. The handshake outputs
``s_axis_tready``, ``m_axis_tvalid`` and ``cfg_ack`` are held low by the
synchronizer output and by the final stage together, so they are low in every
cycle of the reset and in the cycle before it.

Test
----

Every flop is a scan flop in one of 12 chains, stitched by location after
placement. No chain crosses a clock domain, falling-edge flops stand at the
heads of their chains, and no chain ends on the first stage of a synchronizer.
Every register group with an enable is gated by ``clock_gate``, whose test
enable is ``scan_en``.

Unit ports
----------

Every ``clk_pix`` unit has ``clk``, the synchronized reset ``rst`` (active high),
its own copy ``adv`` of the advance enable, and ``scan_en`` for its clock gates,
and reads the fields of the active parameter set ``params`` (``params_t``) that
it needs. The types and the store delays are in ``rtl/dms_pkg.sv``. Every
output below is registered and holds while ``adv`` is low. A window is a packed
array indexed ``[i + R][j + R]`` for a window of radius ``R``, so index
``[0][0]`` is the sample at the top left.

A store's window delay ``D`` counts beats from its input to its output: the
window at the output in beat ``t`` is centered on the column of the input
position of beat ``t - D``, and on the row two rows above its row (the middle
of a 5-row window, or of the three stored rows of the chroma store). Its output ``live`` is that of the
input position of beat ``t - D``, cleared where the center row is negative.
A filter unit carries the position of each result beside it. The lag from the
raw store's input to the position that ``rb_refine`` reads must stay under 60
beats, because the ring of six raw macros holds the rows that the lagging read
needs only for a width of 64 or more at that lag. Where two streams meet, the positions must be equal, and a
simulation assertion checks it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Inputs
     - Outputs
   * - ``pix_in``
     - ``s_axis_*``, ``pop``
     - ``s_axis_tready``; FIFO head ``in_valid``, ``in_pixel``, ``in_user``,
       ``in_last``; ``port_open``
   * - ``pipe_ctrl``
     - FIFO head, ``port_open``, ``out_room``, ``stripe_done``,
       ``copy_request``
     - ``pop``, ``adv`` copies, ``pos`` and ``pixel`` into ``raw_store``,
       error pulses, ``stripe_open``, ``copy_now``
   * - ``raw_store``
     - ``in_pos``, ``in_pixel``; ``rb_in_pos``
     - ``green_pos``, ``green_win`` (5x5 x 12, delay ``RAW_GREEN_DELAY``);
       ``rb_pos``, ``rb_win`` (3x3 x 12, delay ``RAW_RB_DELAY``, centered on
       the row of ``rb_in_pos`` itself)
   * - ``green_interp``
     - ``in_pos``, ``win``
     - ``pos``, ``dh``, ``dv`` (11-bit signed), ``hint_h``, ``hint_v``
   * - ``diff_store``
     - ``in_pos``, ``in_dh``, ``in_dv``, ``in_hint_h``, ``in_hint_v``
     - ``pos``, ``dh_win``, ``dv_win`` (5x5 x 11), ``hint_h``, ``hint_v`` of the
       center (delay ``DIFF_DELAY``)
   * - ``var_blend``
     - ``in_pos``, ``dh_win``, ``dv_win``, ``hint_h``, ``hint_v``
     - ``pos``, ``bd`` (3x3 x 11, signed)
   * - ``rb_refine``
     - ``in_pos``, ``bd``; ``rb_pos``, ``rb_win`` from ``raw_store``
     - ``rb_in_pos`` to ``raw_store``; ``pos``, ``red``, ``green``, ``blue``
       (12 bits)
   * - ``csc``
     - ``in_pos``, ``red``, ``green``, ``blue``
     - ``pos``, ``luma``, ``cb``, ``cr`` (10 bits)
   * - ``luma_store``
     - ``in_pos``, ``in_luma``
     - ``pos``, ``win`` (5x5 x 10, delay ``LUMA_DELAY``)
   * - ``chroma_store``
     - ``in_pos``, ``in_cb``, ``in_cr``
     - ``pos``, ``cb_win``, ``cr_win`` (3x3 x 10, rows 3 to 1 lines old, delay
       ``CHROMA_DELAY``)
   * - ``luma_nr``
     - ``in_pos``, ``win``
     - ``pos``, ``luma``
   * - ``chroma_nr``
     - ``in_pos``, ``cb_win``, ``cr_win``; ``luma_pos``, ``luma_win`` from
       ``luma_store``
     - ``pos``, ``cb``, ``cr``, at the same beats and positions as
       ``luma_nr``'s outputs
   * - ``pix_out``
     - ``pos``, ``luma``, ``cb``, ``cr``, ``m_axis_tready``
     - ``m_axis_*``, ``out_room``, ``stripe_done``
   * - ``cfg_regs``
     - ``cfg_*``, status and error events from ``cfg_cdc``
     - ``cfg_ack``, ``cfg_rdata``, committed bank, commit request
   * - ``cfg_cdc``
     - committed bank, request; ``copy_now``, error pulses, ``stripe_open``
     - ``params`` (active bank), acknowledge, ``copy_request``, events on
       ``clk_cfg``
   * - ``sram_line``
     - ``ce``, ``we``, ``addr``, ``wdata``
     - ``rdata``
   * - ``clock_gate``
     - ``clk``, ``en``, ``test_en``
     - ``gclk``
   * - ``sync_2ff``
     - ``clk``, ``d``
     - ``q``

Kit update
----------

After the first sign-off the kit changes in two ways, both of which apply to
every run from then on. Certain cells are banned from the netlist, and the wire
capacitance of the lower metals rises. The kit itself is not edited. You derive
the changed files from it with ``make kit``, which runs ``eco/derive_kit.py``
on ``$FLOW_HOME/platforms/asap7`` and writes them to ``build/kit``.

Banned cells
~~~~~~~~~~~~

A cell is banned if it is one of these:

* an SLVT flop, latch or clock gate,
* an inverter or buffer of strength x1 or smaller, which includes every ``xp``
  size and the hold buffers,
* an AND-OR or OR-AND cell (``AO``, ``AOI``, ``OA``, ``OAI``) with a
  three-input group or with three or more groups, in every size,
* a series stack three or more levels deep (``A2O1A1I``, ``O2A1O1I`` and
  deeper).

AND-OR and OR-AND cells with at most two groups of at most two inputs (for
example ``AO21``, ``AOI22``, ``OA21`` and ``OAI22``) remain allowed. The list is
found by these rules from the cell names in the Liberty files of the kit's WC,
BC and TC NLDM lists in all three flavors (LVT, RVT and SLVT). A cell whose
Liberty function is a flop, latch or clock gate must also be named as one,
and every cell of the inverter, AND-OR and OR-AND libraries must match a known
name pattern, or the derivation stops. The banned cells are listed
below without the ``_ASAP7_75t_`` suffix and with their sizes in parentheses.
Every cell except the sequential ones is banned in all three flavors (``_L``,
``_R`` and ``_SL``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells a flavor
     - Cells
   * - ``slvt_sequential`` (``_SL`` only)
     - 33
     - DFFASRHQN (x1), DFFHQN (x1, x2, x3), DFFHQ (x4), DFFLQN (x1, x2, x3),
       DFFLQ (x4), DHL (x1, x2, x3), DLL (x1, x2, x3), ICG (x1, x2, x2p67DC,
       x3, x4, x4DC, x5, x5p33DC, x6p67DC, x8DC), SDFH (x1 to x4), SDFL (x1
       to x4)
   * - ``weak_driver``
     - 7
     - INV (x1, xp33, xp67), HB1, HB2, HB3 and HB4 (xp67)
   * - ``and_or_3``
     - 54
     - AO211 (x2), AO221 (x1, x2), AO222 (x2), AO31 (x2), AO32 (x1, x2), AO33
       (x2), AO322 (x2), AO331 (x1, x2), AO332 (x1, x2), AO333 (x1, x2);
       AOI211 (x1, xp5), AOI221 (x1, xp5), AOI222 (xp33), AOI31 (xp33, xp67),
       AOI32 (xp33), AOI33 (xp33), AOI311 (xp33), AOI321 (xp33), AOI322
       (xp5), AOI331 (xp33), AOI332 (xp33), AOI333 (xp33); OA211 (x2), OA221
       (x2), OA222 (x2), OA31 (x2), OA33 (x2), OA331 (x1, x2), OA332 (x1,
       x2), OA333 (x1, x2); OAI211 (xp5), OAI221 (xp5), OAI222 (xp33), OAI31
       (xp33, xp67), OAI32 (xp33), OAI33 (xp33), OAI311 (xp33), OAI321
       (xp33), OAI322 (xp33), OAI331 (xp33), OAI332 (xp33), OAI333 (xp33)
   * - ``series_stack``
     - 4
     - A2O1A1I (xp33), A2O1A1O1I (xp25), O2A1O1I (xp33, xp5)

That makes 228 banned cells in all: 33 SLVT sequential cells, 21 weak
drivers, 162 AND-OR and OR-AND cells and 12 series stacks. The list with a
reason for each cell is ``build/kit/banned_cells.txt``. To count the banned
instances in a netlist, run ``python3 scripts/check_banned.py NETLIST``, or
``make check-banned`` for the final netlist of the flow. The check fails on
any banned instance and prints them by kind.

Wire capacitance
~~~~~~~~~~~~~~~~

The capacitance per unit length of wires on M1 to M7 is 12% above the kit's.
Resistance is unchanged, and M8 and M9 keep the kit's values. The rise applies
to both models of the wires:

* the layer RC for placement and routing estimates (``setRC.tcl``), where the
  ``-capacitance`` of the ``set_layer_rc`` lines for M1 to M7 is multiplied by
  1.12,
* the extraction rules (``rcx_patterns.rules``), where the coupling and fringe
  columns of every table of Metal 1 to 7 are multiplied by 1.12 at every width
  and spacing. This includes the diagonal and the over-under tables, and the
  tables of M7 that face M8 and M9.

The resistance tables (``RESOVER``) are left as they are. The tables of M8 and
M9 that face M7 keep the kit's values too, so a wire on M8 above an M7 wire
keeps the kit's capacitance while the M7 wire below takes the new one. Note that the derived
``setRC.tcl`` also keeps the kit's ``set_wire_rc`` lines, so parasitics
estimated from placement alone, before any layer is assigned, do not see the
rise. ``build/kit/summary.txt`` gives the number of lines scaled for each
layer. To check that every damaged kit file stops the derivation and that the
banned-cell check fails where it must, run ``make check-kit-faults``.
