Bosna-ACE specification
=======================

Bosna-ACE lowers the peak-to-average power ratio (PAPR) of DVB-T2 1K-mode
symbols by active constellation extension (ACE). It sits between the cell
mapper and the main IFFT of the exciter. Each symbol's 853 carriers are
stored, transformed to the four-times oversampled time signal, clipped,
transformed back and projected onto the moves that the receiver cannot see:
outer constellation points may move outward, up to an extension limit. The
projected correction is added with a least-squares step. Up to three such
iterations run on every symbol, and the result leaves exactly 45,000 core
cycles after the symbol's last cell came in.

The block is one flat level, ``ace``, in SystemVerilog, taken to GDS in
sky130 with the sky130_fd_sc_hd cells and the kit's SRAM macros. The core
clock is 79.4 MHz (12.594 ns). The B stepping raises it to 82.5 MHz
(12.121 ns) by a timing ECO on the routed base database, so the RTL is
pipelined for 12.121 ns.

Data flow
---------

A symbol is processed as follows.

1. The classifier maps carrier ``c`` to bin ``b = (c - 426) mod 1024``,
   classifies each data cell as outer or inner in I and in Q, and writes
   the cell with its 4-bit cell code into the free half of the symbol store.
2. When the last cell has been taken, the sequencer runs the configured
   number of iterations (0 to 3) on that half.
3. Each iteration has four phases ``p = 0..3``. A phase is an inverse
   transform of the stored symbol with the pre-rotation of phase ``p``,
   a clip pass over the 1,024 time samples, and a forward transform whose
   last stage feeds the projector. The projector de-rotates the phase
   spectrum and sums it into the correction accumulator. In phase 3 it also
   applies the constraints and sums the two step terms.
4. The iterative divider computes the step, and the update pass adds the
   step times the projected correction to every data cell of the symbol.
5. At exactly 45,000 cycles after the last cell was taken, the output unit
   starts reading the half in carrier order and the cells leave on the
   output stream.

The four phases together form the 4,096-point oversampled signal. Sample
``4n + p`` of the oversampled signal is sample ``n`` of the 1,024-point
inverse transform of the spectrum rotated by ``exp(+j*2*pi*k*p/4096)``,
where ``k`` is the signed bin (``b`` for ``b < 512``, ``b - 1024``
otherwise). The forward direction inverts this: the 4,096-point spectrum at
signed bin ``k`` is the sum over ``p`` of the phase spectra rotated by
``exp(-j*2*pi*k*p/4096)``.

Number formats
--------------

All values are two's complement unless called unsigned. A value written
``Qm.n`` has ``n`` fraction bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - Cell component (I, Q), stream and store
     - 14 bits
     - 1.0 = 4,096, so 256-QAM's outer level 15/sqrt(170) is 4,712
   * - Grid sample component
     - 16 bits
     - grid unit (see scaling below)
   * - Twiddle and rotation factor component
     - 16 bits
     - Q2.14, 1.0 = 16,384
   * - Accumulator component (correction spectrum)
     - 16 bits
     - a quarter of a cell LSB
   * - Clip level
     - 15 bits unsigned
     - grid unit
   * - Extension limit
     - 13 bits unsigned
     - cell LSB
   * - Step and step cap
     - 16 bits unsigned
     - Q8.8, 1.0 = 256
   * - Step sums N and D
     - 48 bits
     - products of accumulator units, divided by 256

Stream word (``tdata``): I in ``[13:0]`` with its sign repeated in
``[15:14]``, Q in ``[29:16]`` with its sign repeated in ``[31:30]``. On the
input the sign-extension bits are ignored. On the output they are driven.

Store word: I in ``[13:0]``, Q in ``[27:14]``, cell code in ``[31:28]``.

Grid and accumulator word: I in ``[15:0]``, Q in ``[31:16]``.

Cell code
---------

The input ``tuser[1:0]`` gives the cell type (0 data, 1 pilot, 2 reserved,
3 other) and ``tuser[3:2]`` the constellation of a data cell (0 QPSK,
1 16-QAM, 2 64-QAM, 3 256-QAM). The classifier packs them into a 4-bit code
together with two outer flags.

.. list-table::
   :header-rows: 1

   * - Code
     - Cell
   * - 0 to 11
     - data, 16-QAM to 256-QAM: ``code = 4*(constellation - 1) + 2*outer_q + outer_i``
   * - 12
     - data, QPSK (both components outer)
   * - 13
     - pilot
   * - 14
     - reserved
   * - 15
     - other (type 3)

A component is outer when its magnitude is at least the threshold of its
constellation, which lies halfway between the two outermost levels.

.. list-table::
   :header-rows: 1

   * - Constellation
     - Outer level
     - Threshold (cell LSB)
   * - 16-QAM
     - 3/sqrt(10)
     - ``|x| >= 2,591`` (2/sqrt(10))
   * - 64-QAM
     - 7/sqrt(42)
     - ``|x| >= 3,792`` (6/sqrt(42))
   * - 256-QAM
     - 15/sqrt(170)
     - ``|x| >= 4,398`` (14/sqrt(170))

The thresholds are ``floor(4096 * t + 0.5)``. The output ``tuser`` is
rebuilt from the code: type in ``[1:0]``, and for a data cell the
constellation in ``[3:2]``. For pilot, reserved and other cells
``tuser[3:2]`` is 0.

Truncated multiplier
--------------------

Every product in the datapath, except the clipper's exact squares, is a
fixed-width truncated product with rounding correction after "Methods of
shortened execution of operations and their hardware checking in arithmetic
units", main content section. The columns of the partial-product matrix
below ``K`` are never formed, a constant stands in for their mean, and the
kept part is rounded at column ``S``.

For a signed ``a`` of ``WA`` bits, a signed ``b`` of ``WB`` bits and a
result shift ``S``:

* ``K = S - ceil(log2(S - 2))`` for ``S >= 5``, else ``K = 0``.
* Row ``j < WB - 1`` is ``a * 2^j`` where bit ``j`` of ``b`` is 1, else 0.
  The last row is ``-a * 2^(WB-1)`` where the sign bit of ``b`` is 1,
  else 0.
* Each row is cut to its columns at and above ``K``:
  ``floor(row / 2^K) * 2^K``, which is the two's complement row with its
  ``K`` low bits cleared.
* ``tmul(a, b, S) = floor((sum of cut rows + E + R) / 2^S)``, with
  ``E = (K - 1) * 2^(K - 2)`` for ``K >= 2`` (else 0) and
  ``R = 2^(S - 1)`` for ``S >= 1`` (else 0).

``tmul(a, 0, S)`` is 0 for every ``S`` used here. The result is not
saturated by the multiplier; each use below says where it is.

.. list-table:: Uses of the truncated multiplier
   :header-rows: 1

   * - Use
     - a x b
     - S
     - K
   * - pre-rotation, DIT input twiddle, de-rotation
     - 16 x 16
     - 14
     - 10
   * - DIF output twiddle (includes the stage's halving)
     - 18 x 16
     - 15
     - 11
   * - clipper noise
     - 16 x 17
     - 15
     - 11
   * - step sums
     - 16 x 16
     - 8
     - 5
   * - update
     - 17 x 16 (step as positive 17-bit)
     - 10
     - 7

A complex product ``cmul(x, w, S)`` is
``(tmul(xr, wr, S) - tmul(xi, wi, S), tmul(xr, wi, S) + tmul(xi, wr, S))``,
each part saturated to 16 bits.

Twiddle table
-------------

``tw(i) = (floor(16384 * cos(2*pi*i/4096) + 0.5), floor(16384 * sin(2*pi*i/4096) + 0.5))``
for ``i`` taken mod 4,096. Every rotation below is ``tw`` of some index.
The RTL tables are generated from this formula by a committed script.

Transforms
----------

Both transforms are 1,024-point radix-4, five stages, in place on the grid.
A butterfly takes four samples ``x_m = x[base + j + m*L]``, ``m = 0..3``,
where ``L`` is the stage's span and ``j`` is the position within the span.

Inverse pass (decimation in frequency, spans 256, 64, 16, 4, 1, stage
``s = 0..4``):

* Stage 0 reads the store. Bin ``b`` is fed as its stored cell for
  ``b <= 426`` or ``b >= 598``, and as zero for bins 427 to 597 by their
  index. Each input is pre-rotated: ``x_m = cmul(X[b], tw(k*p), 14)`` with
  ``k`` the signed bin of ``b`` and ``p`` the phase.
* Butterfly: ``u_q = sum over m of x_m * (+j)^(q*m)``, exact in 18 bits.
* Output 0: ``y_0 = sat16(floor((u_0 + 1) / 2))`` per component.
* Outputs 1 to 3: ``y_q = cmul(u_q, tw(4 * q * j * 4^s), 15)``.
* ``y_q`` is written to location ``base + j + q*L``.

After stage 4, location ``a`` holds time sample ``n = digit-reverse(a)``
(the five base-4 digits of ``a`` in reverse order).

Clip pass: every location is replaced by its clipping noise (next section).

Forward pass (decimation in time, spans 1, 4, 16, 64, 256, stage
``s = 0..4``):

* Inputs 1 to 3 are twiddled: ``x_m = cmul(x_m, tw(-m * j * 1024 / L), 14)``.
  Input 0 is taken as it is.
* Butterfly: ``u_q = sum over m of x_m * (-j)^(q*m)``, exact in 18 bits.
* Every output is halved: ``y_q = sat16(floor((u_q + 1) / 2))``.
* Stages 0 to 3 write ``y_q`` to location ``base + j + q*L``. Stage 4
  gives bin ``j + q*256`` to the projector in natural order.

Scaling: the inverse pass halves at each stage, so a grid sample is
``1/32`` of the unnormalised inverse transform of the cells. For cells of
unit power the grid holds about 3,700 rms. The forward pass halves at each
stage too, so the summed phase spectra are four times the correction in
cell units, which is the accumulator's quarter-LSB scale.

Bank map: grid location ``a`` lies in bank ``(sum of the five base-4 digits
of a) mod 4`` at address ``a[9:2]``. The four samples of every butterfly
and of every clip group lie in four different banks.

Clipper
-------

For a sample ``x = (I, Q)`` and clip level ``A``:

* ``P = I*I + Q*Q`` exactly (unsigned, 32 bits), ``A2 = A*A`` exactly.
* If ``P <= A2`` the noise is zero.
* Otherwise ``P`` is normalised by an even shift: ``t`` is the integer with
  ``2^28 <= P * 4^t < 2^30`` (``t`` from -1 to 14), ``M = P * 4^t`` (a
  right shift by 2 where ``t = -1``). The index is ``i = floor(M / 2^23)``,
  from 32 to 127.
* ``G = floor(A * RS(i) / 2^(14 - t))``, limited to 32,767, with
  ``RS(i) = floor(32768 * sqrt(32 / (i + 0.5)) + 0.5)``. ``G`` is the
  factor ``A/|x|`` in Q1.15.
* ``d = G - 32768`` (17 bits, -32,768 to -1).
* The noise is ``(tmul(I, d, 15), tmul(Q, d, 15))``, each saturated to
  16 bits.

At a clip level of zero every non-zero sample is replaced by its negative.

Projector
---------

In stage 4 of the forward pass of phase ``p`` the projector takes each bin
``b`` with its phase spectrum ``F`` and signed bin ``k``:

* ``D = cmul(F, tw(-k*p), 14)``.
* Phase 0 writes ``C = D``. Phases 1 to 3 write ``C = sat16(C + D)`` per
  component.

In phase 3, for a data bin (code 0 to 12, and ``b <= 426`` or ``b >= 598``)
it also forms the projected correction ``Pc`` per component. With ``x`` the
stored cell component, ``c`` the summed correction component and ``L`` the
extension limit:

* An inner component, and every component of a pilot, reserved or other
  cell or of an unused bin, has ``Pc = 0``.
* An outer component moves only outward and only up to the limit: if
  ``c`` and ``x`` have the same sign (``x >= 0`` and ``c > 0``, or ``x < 0``
  and ``c < 0``) and ``|x| < L``, then
  ``Pc = sign(c) * min(|c|, 4 * (L - |x|))``. Otherwise ``Pc = 0``.
* Over the data bins it sums
  ``N += tmul(cr, cr, 8) + tmul(ci, ci, 8)`` and
  ``D += tmul(cr, Pcr, 8) + tmul(ci, Pci, 8)`` in 48-bit signed sums.
* ``Pc`` is written to the accumulator in place of ``C``.

Step and update
---------------

The step is ``mu = min(max(floor(N * 256 / D), 0), cap)`` for ``D > 0``,
and 0 for ``D <= 0`` (a zero denominator gives a step of zero). ``cap`` is the step
cap register.

The plain least-squares ratio ``Re sum(C* Pc) / sum(|Pc|^2)`` is exactly one
whenever no move meets the limit, because the projection is orthogonal.
Our ratio ``sum(|C|^2) / Re sum(C* Pc)`` is the least-squares gain over the
clipped samples alone, on the assumption that the projection scales the
clipped peaks by the share ``f`` of the noise that it keeps and that its
leakage into the other samples is small: the gain is then ``1/f``. It is
never below 1. It is largest for dense constellations, where few components
are outer, and it grows from one iteration to the next as outer points
reach the limit, so the cap bounds it. Where the denominator is very small
the step is large but the limit still holds every point.

The model shows the effect on typical symbols (``python3 model/papr.py``,
three random symbols of each constellation with scattered pilots, seed
2024, PAPR of the four-times oversampled signal in dB) at the register
reset values: clip level 7,400, extension limit 5,734 (1.4) and step cap
64.0.

.. list-table::
   :header-rows: 1

   * - Constellation
     - Before
     - 1 iteration
     - 2 iterations
     - 3 iterations
     - Steps (Q8.8)
   * - QPSK
     - 8.61 / 9.41 / 8.82
     - 6.77 / 7.09 / 6.84
     - 6.17 / 6.29 / 6.29
     - 5.75 / 5.94 / 5.97
     - 1,064 to 2,331
   * - 16-QAM
     - 10.46 / 9.14 / 9.46
     - 7.06 / 6.98 / 7.23
     - 7.25 / 7.15 / 6.61
     - 6.42 / 6.48 / 6.78
     - 2,386 to 16,384
   * - 64-QAM
     - 9.15 / 8.42 / 9.23
     - 7.84 / 7.44 / 8.07
     - 7.83 / 7.36 / 7.99
     - 7.83 / 7.34 / 7.92
     - 5,043 to 16,384
   * - 256-QAM
     - 9.60 / 9.27 / 10.17
     - 8.96 / 8.70 / 9.30
     - 8.99 / 8.64 / 9.29
     - 9.00 / 8.64 / 9.29
     - 11,247 to 16,384

Three iterations lower every symbol's PAPR, by 2.03 dB on average and by
0.61 dB at least. The 36 steps take 23 different values, and 14 of them are
at the cap, all in the second and third iterations of the dense
constellations, whose outer points are mostly at the limit by then. With
the cap at 4.0 every step was at the cap and the mean drop was 1.58 dB, and
clip levels of 6,600 and 8,200 gave 1.92 and 1.81 dB, which set the reset
values. The PAPR is computed in floating point from the cells, so it does
not include the block's own rounding.

The update pass visits every data bin. Per component, with ``Pc`` from the
accumulator:

* ``v = x + tmul(mu, Pc, 10)``.
* For an outer component, ``|v|`` is limited to ``max(L, |x|)``. A point
  that was already beyond the limit therefore keeps its level, and a point
  below it stops at the limit.
* Every component is then saturated to the 14-bit range, -8,192 to 8,191.

Pilot, reserved and other cells, and the unused bins, are never changed.
An iteration count of 0 passes the cells unchanged, at the same latency.

Cycle budget
------------

One phase is ten engine stage passes, nine of 256 cycles and the last
forward stage of 512 cycles fused with the projector, plus a clip pass of
``1024 / CLIP_LANES`` cycles, each followed by its pipeline drain. An
iteration is four phases, the divide and a 512-cycle update pass.

.. list-table::
   :header-rows: 1

   * -
     - 4 lanes
     - 2 lanes
   * - phase
     - 3,224
     - 3,480
   * - iteration
     - 13,490
     - 14,514
   * - three iterations
     - 40,470
     - 43,542
   * - margin to 45,000
     - 4,530
     - 1,458

These figures assume drains of 12 cycles in the engine, 16 in the clipper
and projector, 12 in the update and 70 for the divider. Each register
added to the engine pipeline costs 40 cycles per iteration.

The block is built with two lanes (see the floorplan section for the cell
count that decided it). The RTL takes 43,429 cycles for three iterations,
measured as the mean symbol interval of the testbench's sustained workload,
which leaves 1,571 cycles of margin to the fixed latency. Its engine stage
pipeline is 11 cycles from read request to write request, the clipper's 18,
and the divider takes 53 cycles.

Timing rule
-----------

A symbol's last cell is taken only when the engine is free, and its first
cell only when its store half is free. When the last cell is accepted in
cycle ``t``, that half's deadline is ``t + 45,000``. In cycle
``t + 45,000`` the first output cell of the symbol is valid on
``m_axis_``. If the previous symbol's output still holds the output stream
in that cycle (``m_axis_tready`` was held low), the symbol starts as soon as
the stream is free, and the late flag is set in cycle ``t + 45,000``.

Symbol rate: a 1K symbol with guard interval 1/16 in a 1.7 MHz channel
lasts 589.7 us, 46,820 cycles at 79.4 MHz. One symbol takes one processing
time, about 40,500 cycles at four lanes, so the block keeps up. The block
does not pace its input: the latency is constant only if the mapper offers
each symbol's last cell at the transmitted symbol rate and the IFFT takes
each symbol's 853 cells within one symbol period of its first cell. An
earlier symbol is held off by ``s_axis_tready`` and a slower IFFT makes the
next output late (late flag).

Store halves
------------

The store holds two symbols, one per half. Each half has a free flag, set
at reset and when the output has read that half's last carrier, and cleared
by the first cell written to it. Inputs alternate between the halves.

Store port 1 serves the engine's stage 0, the projector and the update
reads, which never overlap. Store port 0 serves, in falling priority, the
output reads, the update writes and the input writes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - ``core_clk``
     - ``clk``
     - 12.594 ns (12.121 ns in the B stepping)
     - 50 ns
   * - ``axil_clk``
     - ``axil_clk``
     - ``core_clk`` divided by 2, rising edges aligned
     - 50 ns, ``core_clk`` divided by 1

Both clocks come from one root outside the block, so every path between
them is a timed single-cycle path. Events from the core to the registers
are pulses held for two core cycles, so exactly one ``axil_clk`` edge sees
each. A register read taken eight or more core cycles after a core event (a
last cell taken, a framing error, a late deadline, a step) sees it. The
settings are levels that the core copies at a symbol's last cell. Nothing else crosses from the registers to the core.

``rst_n`` resets the core domain and ``axil_rst_n`` the register domain.
Each passes through two flip-flops of its own clock, without asynchronous
clear, on both edges. Every register of the domain is reset synchronously
by the synchronizer's output, so no flip-flop changes state between clock
edges. With ``test_mode`` at 1 the synchronizer is bypassed and the tester
drives the reset directly, so it acts at the first rising edge of the
domain's clock at which the port is sampled low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 4 ``core_clk`` cycles
     - Abandons the symbols in flight and frees both halves.
       ``s_axis_tready`` and ``m_axis_tvalid`` are low from the second
       rising edge after the port is first sampled low until at least the
       second rising edge after it is first sampled high. After release the
       classifier discards input cells up to and including the next
       ``tlast``, without a framing error, so after every core reset the
       mapper must send a ``tlast`` (a single cell is enough) before the
       next symbol. The registers keep their values. An event pulse that
       the reset cuts short may be lost, and no event is counted twice.
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles
     - Returns the registers to their reset values. The AXI4-Lite ready and
       valid outputs are low over the same window as the core's stream
       handshakes, in ``axil_clk`` cycles. A symbol in flight finishes on the settings
       that the core took at its last cell.

Malformed input
---------------

A ``tlast`` on any cell but the 853rd, or a 853rd cell without ``tlast``,
sets the framing error flag. The symbol is dropped unprocessed and the half
stays free. An early ``tlast`` ends the dropped symbol, so the next cell
starts a new one. After a 853rd cell without ``tlast`` the input discards
cells up to and including the next ``tlast``, with no further flag.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Bank and address
   * - symbol store
     - 4 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - bank ``b[9:8]``, address ``{half, b[7:0]}``
   * - grid
     - 4 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - bank from the digit sum, address ``a[9:2]``
   * - correction accumulator
     - 2 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - bank ``b[9]``, address ``b[8:0]``

Every SRAM that is read and written in one cycle reads on port 1 and writes
on port 0. Each macro sits behind a wrapper with launch registers at its
input pins and capture registers at both read ports, so a read request in
cycle ``n`` gives data in cycle ``n + 3``. The macros register their inputs
on the rising edge and give read data after the falling edge, so the read
has only the half cycle before the capture edge.

A pass never reads an address whose write is still in its pipeline: the
sequencer drains the pipeline between passes.

The macros' Liberty view limits the slew at the address pins (``addr0``,
``addr1``) and the mask pins (``wmask0``) to 0.04 ns. The wrappers tie the
mask pins high, so only the 172 address pins need a driver. The limit is a
10 to 90% slew and the cell tables give 20 to 80%, so a driver must reach
0.030 ns on its own tables at the slow corner. The load is the pin's
6.89 fF and a wire of about 12 um to the first row outside the 10 um halo,
about 9 fF in all. The slow Liberty gives these output slews at 9.5 fF:

.. list-table::
   :header-rows: 1

   * - Cell
     - Input slew (ns)
     - Output slew, 20 to 80% (ns)
     - At the pin, 10 to 90% (ns)
   * - ``buf_16``
     - 0.05 to 0.3
     - 0.050 to 0.052
     - 0.066 to 0.069
   * - ``clkinv_8``
     - 0.08
     - 0.034
     - 0.045
   * - ``clkinv_16``
     - 0.01
     - 0.027
     - 0.036
   * - ``clkinv_16``
     - 0.06
     - 0.029
     - 0.038
   * - ``clkinv_16``
     - 0.08
     - 0.031
     - 0.041

Only a ``clkinv_16`` with an input edge well under 0.08 ns meets the limit.
Its input is 38 fF, which a second ``clkinv_16`` drives in 0.059 ns from
the 0.094 ns of a ``buf_16``, and the buffer takes the slow edge of the
long net from the launch register. Each address pin therefore gets a
``buf_16``, ``clkinv_16`` and ``clkinv_16`` chain in the rows just outside
the halo (``flow/sram_drivers.tcl``), which gives 0.037 to 0.040 ns at the
pin for loads of 8.5 to 11 fF. The inverters and the chain's nets are
dont_touch, so that repair neither sizes them nor buffers their nets.

Floorplan
---------

The ten macros take most of the area. From their LEFs the 512x32 macro is
683.10 by 416.54 um (284,539 um2) and the 256x32 macro 479.78 by 397.50 um
(190,713 um2), so the macros cover 6 x 284,539 + 4 x 190,713 =
2.470 mm2. With about 36,000 cells of 12 um2 the logic would add about
0.43 mm2, and 45% utilization would give a core of about 6.4 mm2, or 3.6
by 1.8 mm at 2:1.

The first synthesis replaced that estimate. At four clipper lanes the block
came to 93,120 cells (run r01), most of them in the engine (49,695) and the
projector (30,092), whose sixteen truncated products per cycle and seven
twiddle table ports were not in the estimate. Two lanes save about 6,000
cells, so ``CLIP_LANES`` is 2, the width nearest the planned count. The
first synthesis at two lanes gave 136,979 cells, and the planned size is now
137,000 cells. Run r09's synthesis, with the arrays and ROMs mapped word by
word, gave 136,862.

The core holds the synthesized cells and macros at 45% in a 2:1 outline
with a 10 um margin. Run r05's synthesis came to 3,277,348 um2, which gives a
core width of sqrt(3,277,348 / 0.45 / 0.5) = 3,816.6 um on the 0.46 um site
grid and a height of 1,909.4 um on the 2.72 um rows. These are fixed in the
flow settings as a die of 3,836.62 by 1,929.44 um, and the tool snaps the
core to (10.12, 10.88) and (3,826.28, 1,917.60). The floorplan stage stops
if a synthesis would fill the frozen core outside 42 to 48%. Run r09's
synthesis fills 44.95%.

RTL freeze
----------

The RTL is frozen at commit 5bc3709. From here on an RTL change needs a
reason from a report, a review finding or a failing test. At freeze the die
is 3,836.6 by 1,929.4 um (7.40 mm2) and the core 3,816.2 by 1,906.7 um,
with the core at 50% utilization after global routing in run r05.

The macros stand in two rows with the logic in the band between them,
following the data flow from west to east:

.. list-table::
   :header-rows: 1

   * - Row
     - Orientation
     - From the west
   * - upper
     - MX
     - store 1, store 3, grid 1, grid 3, accumulator 1
   * - lower
     - R0
     - store 0, store 2, grid 0, grid 2, accumulator 0

Port 1 (``dout1``, ``clk1``) is on the north edge of each macro, so the
lower row placed R0 and the upper row mirrored about the x axis both face
``dout1`` to the central band, where the engine, clipper, projector and
sequencer sit. Port 0 (``din0``, ``dout0``, ``wmask0``) faces the outer
channels, which are at least 80 um wide, and holds the launch registers and
the store's ``dout0`` capture registers. Macros in a row stand at least
60 um apart, with a 10 um halo around each. A row is at least
3 x 683.10 + 2 x 479.78 + 4 x 60 = 3,249 um long. On the 3,769 um core of
run r01 the floorplan keeps 80 um at each end and spreads the rest evenly
between the macros, and the band between the rows is about
1,882 - 2 x 80 - 2 x 416.54 = 889 um high.

The classifier sits at the west edge beside the store, next to the cell
input pins. The output unit sits at the east edge beside the cell output
pins. The registers, the AXI4-Lite pins, the scan pins and the clock and
reset pins are on the south edge, with the clocks and resets at its centre.

Clocking and power
------------------

Insertion delay at the slow corner must stay within 3.3 ns and skew within
0.7 ns over every sink, the twenty SRAM clock pins included. The
``axil_clk`` tree is balanced to the mean arrival of ``core_clk``, since the
two clocks share a root and every path between them is timed. The
``core_clk`` tree is designed by hand, as the next section derives.

Signals route on met1 to met4. The power grid uses met1 rails, met4
vertical straps and met5 horizontal straps, with met5 over the macros joined
to their met4 supply pins. The block is fed at its edges, where the chip's
grid meets the strap ends. Static IR drop must stay within 3% per rail with
4 mW per 512x32 macro and 3 mW per 256x32 macro, and we aim at 2%.

Every flip-flop is a scan flip-flop, in eight chains: seven in the
``core_clk`` domain and one in the ``axil_clk`` domain, with no chain
crossing between the two trees. The clock gates (``sky130_fd_sc_hd__sdlclkp``)
take ``test_mode`` on their scan enable, so every gated register shifts in
test mode.

Clock tree
----------

The stock tree builder missed both clock targets twice. In run r07 it read
5.47 to 10.92 ns routed, and with the settings of run r08 4.33 to 5.48 ns
on placement estimates. Read level by level on r08's global route (slow
Liberty, 5% late derate, wires estimated from the guides), its delay is a
count of stages:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Free register
     - Gated, engine
     - Gated, output unit
     - SRAM ``clk0``
   * - port and its wire
     - 0.05
     - 0.05
     - 0.05
     - 0.05
   * - port buffer, 1.9 mm (343 fF) to the band
     - 0.65
     - 0.66
     - 0.66
     - 0.65
   * - trunk ahead of the gate
     - 
     - 1.10
     - 0.59
     - 
   * - balancing buffers of the tree builder
     - 
     - 
     - 2.26
     - 
   * - the gate's buffer and the gate
     - 
     - 0.68
     - 0.62
     - 
   * - split buffer of the free tree
     - 0.45
     - 
     - 
     - 0.45
   * - tree levels
     - 3.06 (7)
     - 2.21 (5)
     - 0.63 (2)
     - 3.33 (7)
   * - leaf buffer (and the SRAM pin's own buffer)
     - 0.47
     - 0.39
     - 0.37
     - 0.82
   * - arrival
     - 4.67
     - 5.09
     - 5.18
     - 5.30
   * - stages
     - 11
     - 12
     - 16
     - 12

Nearly every stage is a ``clkbuf_16`` at about 0.42 ns, and the wires add
only 0.2 ns a path. A gated register behind the three large gates sees one
stage more than a free register and arrives 0.41 ns later on average; the
three small gates sit behind six to nine balancing buffers. Free registers
arrived at 4.36 to 5.18 ns, gated ones at 4.82 to 5.56 ns and the SRAM pins
at 4.76 to 5.47 ns. Eleven ``clkbuf_16`` stages alone take 4.6 ns, so no
setting of the tree builder that keeps that depth can meet 3.3 ns.

The ``core_clk`` tree is therefore built by script in the clock tree stage,
with the same number of stages from the ``clk`` pin to every sink:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Count
     - Place
     - Drives
   * - root
     - ``clkinv_16``
     - 1
     - at the ``clk`` pin, south centre
     - the trunk to the band centre, about 1,000 um
   * - trunk
     - ``clkinv_16``
     - 2
     - band centre
     - one first-level cell each, 954 um to the west or east
   * - H-tree 1
     - ``clkinv_16``
     - 2
     - a quarter of the core width in
     - two second-level cells, 477 um each way
   * - H-tree 2
     - ``clkinv_16``
     - 8
     - two at each place between column pairs
     - the four tap inverters of one column, 238 um across and 222 um up or
       down
   * - tap
     - ``clkinv_16``
     - 32
     - two for each half of the eight 477 um columns of the band, each
       halfway between the centre of the half and the centre of its
       sub-taps
     - six sub-taps
   * - sub-tap
     - ``clkinv_16``
     - 192
     - centre of its leaves
     - the leaves of its share of the tap's region
   * - leaf
     - ``clkbuf_8``, a clone of the clock gate (``sdlclkp_4``), or
       ``clkbuf_8`` for an SRAM pin
     - about 1,830
     - centre of its sinks
     - at most 12 registers of one kind in a 50 um bin, or one SRAM pin

Run r10 routed the first version of this tree, with one trunk inverter,
four second-level inverters and sixteen taps of twelve sub-taps each. At
the slow corner, extracted, 181 sub-tap inputs, 15 tap outputs and one
first-level input were over the 0.75 ns slew limit (worst 0.962 ns at a
sub-tap input): each tap drove twelve ``clkinv_16`` inputs over about
1,000 um of met3. The trunk, the second level and the taps were therefore
doubled in place, so that no inverter of the tree drives more than six
``clkinv_16`` inputs; the count of stages is unchanged. On run r10's
placement, with met3 estimates at the slow corner after the tree stage,
the worst sub-tap input went from 0.925 to 0.522 ns, the worst tap output
from 0.923 to 0.521 ns, and no pin of the tree above the leaves reads over
0.53 ns. The clock tree check on the same estimates read ``core_clk`` at
2.775 to 3.332 ns (skew 0.557 ns) and ``axil_clk`` 0.09 ns before the
core mean. Doubling only the taps, with four second-level inverters,
left every tap input at 0.76 ns on those estimates.

Six inverting stages bring the true clock to the leaves. Inverters are used
because a ``clkinv_16`` is about 40% faster than a ``clkbuf_16`` at the same
load and input slew (0.30 against 0.53 ns at 0.2 pF and 0.3 ns in).

Every clock gate is cloned once for each leaf of its registers, with the
same ``GATE`` and ``SCE`` nets, so that a gate stands where a free register
has its leaf buffer. A gated register and a free register then see the
same seven cells. About 1,380 clones replace the six gates. Sinks beyond the
macros (the port-0 registers in the outer channels, the ``clk0`` pins) get
sub-taps of their own, so that no sub-tap sits across a macro from half of
its leaves. Each SRAM pin has its own ``clkbuf_8`` leaf just outside the
macro halo, fed from the nearest sub-tap.

The register density of the band varies by a factor of ten between
columns, from 144 to 1,459 registers a tap. A tap therefore drives twelve
sub-taps whatever its registers, and the sub-taps share them. The leaf size
is set by the clock slew limit of 150 ps at the typical corner. Leaves of
20 registers in 80 um bins left 7,546 register clock pins over it on run
r09's placement, and leaves of 12 in 50 um bins 171, most of them the
``axil_clk`` registers before their own tree. A trim that stepped early
taps one inverter size down moved a tap by about 0.3 ns, twice its window,
and was dropped. The ``axil_clk`` tree, 135 registers beside the register
port, is left to the tree builder and then delayed at its root to the
``core_clk`` mean in ``clkbuf_4`` steps.

The budget below is read from the slow Liberty with the 5% late derate,
for the latest path of the first prototype (leaves of 20) on the placement
of run r07, with placement estimates on met4:

.. list-table::
   :header-rows: 1

   * - Level
     - Load (pF)
     - Delay (ns)
     - Arrival (ns)
     - Skew allowed (ns)
   * - port
     - 0.04
     - 0.15
     - 0.15
     - 0
   * - root
     - 0.18
     - 0.24
     - 0.39
     - 0
   * - trunk
     - 0.36
     - 0.36
     - 0.75
     - 0
   * - H-tree 1
     - 0.21
     - 0.35
     - 1.10
     - 0.05
   * - H-tree 2
     - 0.37
     - 0.38
     - 1.48
     - 0.05
   * - tap
     - 0.2 to 0.5
     - 0.32 to 0.60
     - 1.8 to 2.1
     - 0.15
   * - sub-tap
     - 0.02 to 0.25
     - 0.2 to 0.45
     - 2.0 to 2.5
     - 0.2
   * - leaf
     - 0.005 to 0.06
     - 0.2 to 0.5
     - 2.3 to 3.0
     - 0.25

On met4 the budget leaves about 0.3 ns of insertion for routing, and the
skew allowances add to 0.7 ns. The router takes clock wires on met3 and
met4, and met3 has 45% more capacitance a micron (0.215 against 0.148 fF).
On met3 estimates the tree of 12-register leaves reads 3.21 to 3.87 ns
(mean 3.65 ns, skew 0.66 ns) on run r09's placement, and 3.08 ns mean on
met4. Seven stages of about 0.45 ns at the slow corner do not fit in
3.3 ns once the wires are on met3, so the insertion target is missed on
this third attempt; the routed figure is in the run records. Fewer stages
would need a larger fanout a stage, and so slower slews, or clock wires on
met5, which carries the power grid.


Reading of the third tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The table follows the earliest and the latest 1% of the 11,368 sinks (114
each) through release 1.0's routed tree, extracted at the slow corner with
the 5% derate (``scripts/tree_levels.tcl`` and ``scripts/tree_levels.py`` on
run r13's database). Each figure is the mean over the group's paths. Load
is the cell's output load in fF, pins and wire, and the wire delay is the
time from the driver's output to the cell's input.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Fanout, early / late
     - Load (fF), early / late
     - Input slew (ns), early / late
     - Cell delay (ns), early / late
     - Input arrival (ns), early / late
   * - root
     - ``clkinv_16``
     - 2
     - 333
     - 0.200
     - 0.336
     - 0.156
   * - trunk
     - ``clkinv_16``
     - 1
     - 271 / 298
     - 0.374
     - 0.377 / 0.392
     - 0.565 / 0.566
   * - first level
     - ``clkinv_16``
     - 4
     - 383 / 400
     - 0.310 / 0.341
     - 0.448 / 0.473
     - 1.007 / 1.034
   * - second level
     - ``clkinv_16``
     - 4
     - 318 / 388
     - 0.397 / 0.421
     - 0.437 / 0.496
     - 1.478 / 1.544
   * - tap
     - ``clkinv_16``
     - 6
     - 344 / 572
     - 0.336 / 0.403
     - 0.423 / 0.620
     - 1.941 / 2.072
   * - sub-tap
     - ``clkinv_16``
     - 4.2 / 12.0
     - 42 / 161
     - 0.347 / 0.585
     - 0.200 / 0.408
     - 2.377 / 2.706
   * - leaf
     - ``clkbuf_8`` and gate clones / gate clones only
     - 3.4 to 6.2 / 10.9
     - 12 to 20 / 37
     - 0.094 to 0.118 / 0.238
     - 0.251 to 0.377 / 0.494
     - 2.544 to 2.657 / 3.119
   * - register pin
     -
     -
     -
     - 0.112 / 0.199
     -
     - 2.918 / 3.615

The earliest sinks sit under the taps of column 7 and the outer halves of
column 0, where a tap serves 69 to 193 registers, and 33 of them hang from
``clkbuf_8`` leaves of about three registers. The latest 1% are gated
registers under ``clk_tap_buffer_2_1_1`` and ``clk_tap_buffer_2_0_0`` in
the dense engine columns. Down to the second level the two groups differ by
0.07 ns. The tap, sub-tap and leaf levels make the rest, 0.20, 0.21 and
0.12 to 0.24 ns of cell delay: these taps carried 0.33 pF of wire to six
sub-taps, one of them 570 um away beyond the macro row, their sub-taps
twelve leaves each against four, and their leaves clock gates of eleven
registers against buffers of three. Every tap drove six sub-taps whatever
its 69 to 766 registers, so the taps saw like pin loads and the sub-taps
did not. The same levels make the 0.38 ns over 3.3 ns, since the top four
levels bring the clock to the taps at about 2.0 ns in both groups.

Routing added the rest. At the tree stage (placement estimates) the same
tree read 2.775 to 3.332 ns, and from there to the routed figures the mean
grew by 0.17 ns and the latest sink by 0.35 ns. The latest taps' wire went
from 0.22 to 0.33 pF, and the trunk and first-level wires from 0.21 to
0.23 to 0.26 pF, while their lengths stayed within 15% of the spanning
length of their pins:

.. list-table::
   :header-rows: 1

   * - Level
     - met1 (um)
     - met2 (um)
     - met3 (um)
     - met4 (um)
     - Routed / spanning length
   * - root
     - 0
     - 3
     - 304
     - 949
     - 1.28
   * - trunk
     - 124
     - 105
     - 1,776
     - 199
     - 1.15
   * - first level
     - 0
     - 29
     - 1,903
     - 300
     - 1.15
   * - second level
     - 43
     - 156
     - 2,221
     - 5,444
     - 0.86
   * - tap
     - 375
     - 900
     - 13,968
     - 13,778
     - 1.00
   * - sub-tap
     - 1,372
     - 5,022
     - 34,166
     - 25,830
     - 0.95
   * - leaf
     - 60,350
     - 52,696
     - 516
     - 75
     - 0.93

The spanning length is that of the minimum rectilinear spanning tree over
the pins, which a Steiner route can undercut. The tree's long horizontal
runs lie on met3 at the default spacing, where the extracted wire carries
about 0.22 fF a micron against the 0.2 fF of the placement estimate, and
more beside dense signal routing.

A fourth tree
~~~~~~~~~~~~~

A fourth tree was built and routed in run r15 (commit f27d83f) and then set
aside, because it routed worse than the third (see Outcome of the fourth
tree below). The flow builds the fifth tree (section A fifth tree). This
section describes the fourth as it was routed. It kept the inverter H-tree above the taps and the
count of stages, and changed how each level is filled. Every level below the trunk
has as many cells as its loads need, each cell drives about the same load,
and cells whose load comes out light are sized down so that they do not run
early.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Place
     - Drives
   * - root
     - ``clkinv_16``
     - at the ``clk`` pin, south centre
     - the two trunk inverters, about 950 um up to the band centre
   * - trunk
     - ``clkinv_16``, 2
     - band centre
     - the first-level inverters of one half of the core, 954 um west or
       east
   * - first level
     - ``clkinv_16``, ``clkinv_8`` or ``clkinv_4`` by load, one for every
       four second-level inverters of a column pair
     - a quarter of the core width in
     - the second-level inverters of one column pair, 477 um away
   * - second level
     - as above, one for every four taps of a column
     - between the two columns of a pair, at the band centre
     - the taps of one column
   * - tap
     - as above, one for every four sub-taps of a region, or more where
       the estimated load would pass 0.25 pF
     - centre of its sub-taps, inside the band
     - the sub-taps of one region: the band part of a 477 um column, or the
       sinks beyond the macro row at either end of it
   * - sub-tap
     - as above, one for every six leaves of a region, or more where the
       estimated load would pass 0.15 pF
     - centre of its leaves
     - its leaves
   * - leaf
     - a clone of the clock gate (``sdlclkp_4``, at most 8 registers),
       ``clkbuf_4`` (at most 12 free registers) or ``clkbuf_8`` (one SRAM
       clock pin)
     - centre of its sinks
     - the registers of one kind in one 100 um bin, split into near-equal
       groups, and split again while a group's estimated load passes
       0.035 pF

Groups at every level come from recursive bisection across the longer
extent, so that the loads of a level differ by about one cell. A tap for
the sinks beyond a macro row stands at the band edge facing them, so that
its run through the macro channel loads no tap of the band. Free registers
take ``clkbuf_4`` leaves, whose delay follows the clock gate's within about
0.05 ns at these loads, where the third tree's ``clkbuf_8`` ran about
0.1 ns early. The leaf load keeps the clock slew at the register pins under
the 150 ps typical limit: a ``clkbuf_4`` has about the output slew of a
``sdlclkp_4`` at the same load, and the third tree's gate leaves of up to
0.047 pF read at most 145.6 ps. The estimate counts 0.002 pF a register
clock pin and 0.2 fF a micron of the spanning length from the leaf. Without
the cap, leaves of up to 0.056 pF in the 100 um bins left 78 register clock
pins over 150 ps at typical on estimates (Design review, section Fourth
clock tree review).

Whole cells leave some loads light, as in a region with seven leaves or a
column with five taps. Each cell from the first level down therefore takes
the inverter (``clkinv_16``, ``clkinv_8`` or ``clkinv_4``) whose delay at
its estimated load comes nearest the level's target, the delay of a
``clkinv_16`` at the 90th percentile of the level's loads, with an output
slew under 0.45 ns at the slow corner. The estimate is the inputs plus
0.2 fF a micron of the spanning length of the pins, and the delay and slew
are straight-line fits to the slow Liberty with the 5% derate at 0.3 ns
input slew:

.. list-table::
   :header-rows: 1

   * - Cell
     - Input (fF)
     - Delay (ns, load in pF)
     - Output slew (ns)
   * - ``clkinv_16``
     - 38.3
     - 0.16 + 0.82 C
     - 0.04 + 0.98 C
   * - ``clkinv_8``
     - 20.4
     - 0.17 + 1.35 C
     - 0.03 + 1.80 C
   * - ``clkinv_4``
     - 10.3
     - 0.21 + 2.40 C
     - 0.02 + 3.30 C

The sizing runs from the sub-taps up, since each level's inputs load the
level above. A trim by measured arrivals was tried first on the same
placement and dropped, because ``replace_cell`` leaves the estimates of the
nets that it touches stale and the trim then read branches up to 0.09 ns
early (run record r14).

A non-default rule of twice the default spacing on the tree nets above
the leaves was tried to take the coupling to dense signal routing off the
long met3 runs. The global router could not honour it. With the rule on
met1 to met4 it dropped it from four nets, two of them first-level nets,
and with the rule on met3 and met4 alone from a trunk net, in both cases
to relieve overflow. Its first pass took 34 minutes in the first case and
had not ended after 16 minutes and 73 extra iterations in the second,
against 2.3 minutes and 19 iterations without the rule (run record r14). The tree therefore routes
with the default rule, on met3 and met4 above the leaves and on met1 to
met4 at the pins, like every signal. Width would not pay either, since
wire resistance adds under 0.08 ns to any level.

Budget
~~~~~~

The budget is read from the slow Liberty with the 5% late derate, on run
r13's placement with placement estimates at the tree stage, along the
latest 1% of sinks. The routing growth is what release 1.0 showed from the
tree stage to the routed tree, 0.35 ns at the latest sink and 0.27 ns of
skew.

.. list-table::
   :header-rows: 1

   * - Level
     - Fanout
     - Load (pF)
     - Delay (ns)
     - Latest input arrival (ns)
   * - port
     -
     - 0.04
     - 0.16
     -
   * - root
     - 2
     - 0.29
     - 0.34
     - 0.16
   * - trunk
     - 4 to 5
     - 0.37 to 0.41
     - 0.42 to 0.44
     - 0.53
   * - first level
     - 3 to 4
     - 0.19 to 0.27
     - 0.35 to 0.40
     - 1.03
   * - second level
     - 3 to 4
     - 0.17 to 0.32
     - 0.32 to 0.43
     - 1.42
   * - tap
     - 1 to 4
     - 0.01 to 0.25
     - 0.18 to 0.41
     - 1.85
   * - sub-tap
     - 2 to 6
     - 0.01 to 0.14
     - 0.11 to 0.26
     - 2.27
   * - leaf
     - 1 to 11
     - 0.003 to 0.032
     - 0.23 to 0.44
     - 2.49
   * - register pin
     -
     -
     -
     - 2.90 (earliest 1%: 2.53)

At the tree stage every sink arrives between 2.322 and 2.918 ns (mean
2.724 ns, skew 0.596 ns), and the twenty SRAM clock pins lie inside that
window. With release 1.0's routing growth the latest sink would reach
3.27 ns, inside 3.3 ns, but the skew would reach 0.87 ns, over 0.7 ns. An
earlier version of the tree (sub-taps of up to six leaves and taps of up
to four sub-taps, without the load limits) read 2.412 to 2.924 ns at the
tree stage and 2.463 to 3.164 ns (skew 0.701 ns) on global-route
estimates, so most of the skew growth already shows at global route. It
comes from the dense engine columns, where the latest tap's wire went from
0.10 to 0.22 pF and the trunk-to-first-level wire added 0.09 ns. The
budget therefore meets the insertion delay with about 0.03 ns to spare and
misses the skew by the routing growth (run record r14). The block's
register mean, from which the port delays count, read 2.594 ns at the
tree stage, 0.13 ns before the mean of all sinks that the table uses.

One stage fewer was weighed and left out. The count of inversions must stay
even, so a stage fewer means two inverters fewer, and the levels from the
trunk to the leaves would then need a fanout of about 25 to reach 1,700
leaves. A ``clkinv_16`` driving 25 inputs and their wire reads over
0.75 ns of slew. Replacing one inverter level by a ``clkbuf_16`` saves its
input load but costs about 0.25 ns of delay, which is what the level
saves.

Outcome of the fourth tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r15 routed the fourth tree from a clean checkout of f27d83f. Every
figure below is ``core_clk`` at the slow corner with the 5% derate, from
``scripts/clock_tree.sh`` and ``scripts/tree_levels.tcl``:

.. list-table::
   :header-rows: 1

   * - Tree and stage
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - fourth, tree stage, placement estimates
     - 2.322
     - 2.724
     - 2.918
     - 0.596
   * - fourth, global route, estimates
     - 2.408
     - 2.861
     - 3.185
     - 0.777
   * - fourth, routed and extracted (r15)
     - 2.450
     - 3.011
     - 3.521
     - 1.071
   * - third, routed and extracted (r13)
     - 2.849
     - 3.272
     - 3.677
     - 0.829
   * - third, routed and extracted, the scan inputs buffered (r17, r18)
     - 2.849
     - 3.310
     - 3.806
     - 0.958

The latest 1% of the fourth tree sit under two taps of column 2 in the
dense engine columns. From the tree stage to the routed block they grew by
0.58 ns and the earliest 1% by 0.14 ns. Along the latest paths the wire
delay into each level roughly doubled against the earliest: 0.200 against
0.094 ns from the trunk to the first level, whose input slew read 0.603 ns,
and 0.088 and 0.080 ns into the taps and sub-taps against 0.027 and
0.008 ns. The trunk inverter of the west half drove five first-level
inverters and 0.28 pF of wire (0.485 pF in all). The latest taps were
``clkinv_8`` cells, sized down on placement estimates, whose delay rises
1.35 ns a picofarad against 0.82 ns for a ``clkinv_16``, so the sizing that
balanced the tree stage amplified the routing growth where it was largest.

The stitching stage's scan input buffers (from commit ded20a4) moved the
placement under the third tree; runs r17 and r18 read it 0.13 ns later at
its latest sink and 0.13 ns wider than r13, with the latest 1% under the
same tap, ``clk_tap_buffer_2_1_1``, which drives 373 fF of wire into
sub-taps of ten leaves at 0.633 ns input slew (run r17, The clock tree).

Release 1.1 kept the third tree. Against r13 it routed 0.24 ns tighter in
skew than the fourth tree, the target that both trees miss by more in
proportion, and it signs off; the fourth tree's insertion delay was
0.16 ns lower, still over 3.3 ns. On the moved placement (r18) the third
tree is 0.11 ns tighter in skew and 0.29 ns later than r15's fourth tree,
which was not routed on that placement. A further
attempt would need balance that holds through routing, such as a trim of
the sub-taps on global-route parasitics. A prototype of such a trim, three
damped rounds of sub-tap sizes chosen by measured arrival on a copy of
run r15's global-route database, moved the earliest sink from 2.408 to
2.519 ns at an unchanged latest 3.185 ns (skew 0.666 ns), on estimates. It
would also need lighter trunk loads, for example a trunk inverter for each
column pair.

A fifth tree
~~~~~~~~~~~~

The flow builds the fifth tree. Every tree before it met or nearly met
the targets before routing and lost them in routing, and the loss sat in
the dense engine columns. Release
1.1's extraction (run r18) shows where the wire went. Coupling to the
signal wires beside them is 39% of the wire capacitance of the tree nets
above the leaves, at every level from the trunk to the sub-taps, and the
latest tap, ``clk_tap_buffer_2_1_1``, carried 187 fF to ground and 185 fF
of coupling. The band's cell density is 0.44 in columns 2 and 3 against
0.11 and 0.19 in columns 0 and 7, and the global router's guides cover
met3 there nine times as densely as in the outer columns. The fifth tree
keeps the fourth tree's levels, filled by load, and changes four things:

- The root inverter drives a trunk inverter for each column pair at the
  band centre, so that no trunk inverter drives more than three
  first-level inverters (281 to 328 fF on placement estimates, against
  372 to 412 fF with one for each half). A second root inverter on the
  port was tried and added 0.13 ns at the roots' inputs.
- Each second-level inverter stands halfway between its place and the
  centre of its taps, and each first-level inverter halfway between its
  place and its second-level inverters. With every second-level cell of a
  column pair at the place, ten of them lay within 12 by 17 um and up to
  ten tree nets crossed one met3 gcell of about nine tracks. Spread, the
  same tree read 3.006 ns and 0.586 ns at global route against 3.156 ns
  and 0.709 ns.
- The cells above the leaves in the five columns with more sinks than the
  mean (columns 1 to 4 and 6) keep ``clkinv_16`` and are never sized down
  at the tree stage, since a ``clkinv_8`` turns each picofarad of routing
  growth into 1.35 ns against 0.82 ns. The sizing by load of the fourth
  tree applies in the other three columns.
- The 144 nets from the root to the taps route in detail with twice the
  default spacing on met3 (``tree_spacing``, 0.6 um), so that the tracks
  beside them stay free of signal wires and the nearest one lies 1.06 um
  away instead of 0.38 um. On met4 the track pitch already leaves 0.62 um.
  The global router could not keep the rule. On all 481 nets above the
  leaves it dropped the rule from a first-level and a tap net and had not
  ended after 121 extra iterations in 24 minutes. On the 144 nets it
  dropped it from ``clk_h2_2_2`` and ``clk_h1_1_2``, each after 50 extra
  iterations, and with the places spread from ``clk_h2_2_2`` again, where
  the same tree without the rule routed in 2 min 43 s with 20. The rule is
  therefore set only for the detailed router's first pass, on the global
  router's guides, and taken off once the tree is routed, so that no
  incremental global route meets it (GRT-0183 once stopped one that had to
  drop a clock net's rule).

A tree trim stage on the routed database then takes out what growth is
left, where it can be measured (section Tree trim below).

Budget of the fifth tree
~~~~~~~~~~~~~~~~~~~~~~~~

The budget is read at the slow corner with the 5% late derate on run r18's
placement, from ``scripts/tree_levels.tcl`` at the tree stage (placement
estimates), along the latest and the earliest 1% of the 11,368 sinks. It
covers every sink of ``core_clk``. The twenty SRAM clock pins read 2.349
to 2.733 ns at the tree stage, and one of them (``clk1`` of grid bank 1)
is the earliest sink. Load is the cell's output load, pins and wire.

.. list-table::
   :header-rows: 1

   * - Level
     - Fanout, late / early
     - Load (fF), late / early
     - Cell delay (ns), late / early
     - Input arrival (ns), late / early
     - Growth allowed, late (ns)
   * - root
     - 4
     - 381
     - 0.389
     - 0.161
     - 0.010
   * - trunk
     - 2.0 / 2.2
     - 355 / 280
     - 0.455 / 0.412
     - 0.597
     - 0.070
   * - first level
     - 3.0 / 3.0
     - 222 / 230
     - 0.366 / 0.336
     - 1.102 / 1.040
     - 0.070
   * - second level
     - 3.0 / 3.1
     - 208 / 226
     - 0.402 / 0.310
     - 1.479 / 1.390
     - 0.080
   * - tap
     - 3.3 / 2.7
     - 172 / 159
     - 0.368 / 0.254
     - 1.888 / 1.712
     - 0.060
   * - sub-tap
     - 6.0 / 5.2
     - 85 / 50
     - 0.229 / 0.148
     - 2.260 / 1.971
     - 0.060
   * - leaf (gate clones late, buffers and clones early)
     - 7.1 / 4.7 to 5.5
     - 25 / 15 to 21
     - 0.415 / 0.28 to 0.37
     - 2.491 / 2.08 to 2.15
     - 0.025
   * - register pin
     -
     -
     -
     - 2.906 / 2.442
     - 0.375 in all

The latest sink reads 2.925 ns at the tree stage, so the routed tree may
grow by 0.375 ns at its latest sink and keep 3.3 ns, and the earliest must
then stay above 2.6 ns to keep 0.7 ns of skew. The fourth tree grew by
0.58 ns at its latest 1% and 0.14 ns at its earliest (run r15), most of it
in the wire into the first and second levels and the taps of the dense
columns, and no trim that sizes cells could take out 0.44 ns of skew. The
fifth tree has to keep the latest growth near the allowance by the wire,
and the trim is left the difference between branches that routing makes,
which the budget puts at under 0.1 ns. On global route estimates, which do
not see coupling, the tree reads 2.420 to 3.006 ns (skew 0.586 ns).

Tree trim
~~~~~~~~~

The tree trim stage (``flow/tree_trim.tcl``) runs on the routed block
between detailed routing and extraction, and resizes only the inverters
above the leaves, among ``clkinv_2``, ``clkinv_4``, ``clkinv_8`` and
``clkinv_16``. Leaves and clock gate clones stay as built, since they set
the clock slew at the register pins. It extracts the routed block with the
max rules in a session of its own and reads every sink's arrival at the
slow corner as ``scripts/clock_tree.tcl`` does, over the same sinks.

Each round aims the branches at a window 0.6 ns wide, 0.1 ns inside the
skew limit for what rerouting moves. Late branches aim at the mean plus
half the window, so that the mean arrival, from which the port delays
count, stays about where it is. Early branches aim at the mean less half
the window, or at 0.6 ns below the latest sink where that is later. The
levels are tried from the root down, one move in each group of siblings at
a time, the earliest branch first: one size step up for a late branch, or
one step down of a cell, alone or with its children. Every move is judged
by timing on the last extraction with the new sizes (``swapMaster`` keeps
the pins, so the parasitics still apply), and it is kept only if it
brings its group nearer the window, moves neither end of the group nor its
own branch more than halfway to the target, never takes the latest sink
later, and keeps every inverter output under 0.45 ns and every tree pin
under 0.75 ns of slew. The round's moves are then timed together, and
those that raise the latest sink or the skew are undone. The damping
follows run r15's prototype at global route, where all early branches
resized at once took the latest sink from 3.185 to 3.279 ns, because the
branches share their taps' load.

A round that gains under 10 ps on that timing ends the stage unrouted.
Otherwise the changed cells are legalized with every other cell locked,
the nets whose pins moved are routed again, the rerouted tree nets above
the sub-taps with the ``tree_spacing`` rule for the detailed route alone,
and the round's database is extracted and measured. The stage stops when a
round gains under 10 ps or after three rounds, and keeps the previous
round's database if a round raised the latest sink by more than 5 ps or
the skew. It fails if any cell outside the tree changed. It adds no
antenna diodes, which would be cells outside the tree: antenna misses on
the rerouted nets are left to the route repair, which repairs every net.
Its report, ``tree_trim.txt``, gives the tree after each round.


Outcome of the fifth tree
~~~~~~~~~~~~~~~~~~~~~~~~~

Run r19 built the fifth tree on copies of release 1.1's placed database and
took it through the flow's stages to the final database. Every figure is
``core_clk`` from ``scripts/clock_tree.sh`` at the slow corner with the 5%
derate:

.. list-table::
   :header-rows: 1

   * - Stage
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - tree stage, placement estimates
     - 2.349
     - 2.703
     - 2.925
     - 0.576
   * - global route, estimates
     - 2.420
     - 2.799
     - 3.006
     - 0.586
   * - detailed route without the spacing rule, first pass
     - 2.450
     - 2.857
     - 3.100
     - 0.650
   * - detailed route with the rule, routed and extracted
     - 2.366
     - 2.781
     - 3.009
     - 0.643
   * - after two trim rounds
     - 2.471
     - 2.801
     - 3.014
     - 0.543
   * - final database, after the route repair
     - 2.490
     - 2.817
     - 3.029
     - 0.539

The latest sink grew by 0.084 ns from the tree stage to the routed block,
against 0.58 ns for the fourth tree and the 0.375 ns of the budget, and
the earliest by 0.017 ns. The rule took the coupling share of the tree
nets on it from 27 to 41% in release 1.1 down to 24 to 31%, and 0.09 ns off
the mean. The latest 1% moved out of the dense engine columns to the taps
of columns 0 and 1, behind the trunk net of the west column pair (311 fF
routed). The trim's first round sized ten inverters down (five taps, four
sub-taps and a second-level inverter, each to ``clkinv_8``) and its second
one sub-tap to ``clkinv_4``, which took the earliest sinks from 2.366 to
2.471 ns at a latest sink 5 ps later. Its third round gained under 10 ps on
the what-if timing and was not routed. Both targets are met, with 0.27 ns
and 0.16 ns to spare on the trial's final database. The figures of a clean run, which
routes with 14 threads and so in other detail, are recorded in the runs.

The clean run of release 1.2 (run r20, commit ad553d8) measured, with the
same script on its own databases:

.. list-table::
   :header-rows: 1

   * - Stage
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - detailed route with the rule, routed and extracted
     - 2.366
     - 2.781
     - 3.008
     - 0.641
   * - trim round 1, kept
     - 2.408
     - 2.785
     - 3.008
     - 0.600
   * - trim round 2, dropped (latest sink 7 ps later)
     - 2.464
     - 2.801
     - 3.015
     - 0.551
   * - final database, after the route repair, both modes
     - 2.410
     - 2.788
     - 3.007
     - 0.597

The trim figures are the stage's own, on each round's max-rule extraction;
the final row is ``scripts/clock_tree.sh``. Both targets are met in the
release, with 0.29 ns and 0.10 ns to spare. The trim's rule of keeping a
round only if it raised the latest sink by at most 5 ps and did not raise
the skew dropped round 2, whose skew was 49 ps better at a latest sink
7 ps later; with both figures inside their limits the rule gives up skew
margin for insertion margin.

Repair margins
--------------

The B stepping runs the routed base at 12.121 ns, 0.473 ns shorter than
the base period, and its ECO may touch only 3% of the instances (about
4,100). Setup is therefore repaired at each stage of the base as if the
period were 0.5 ns shorter (``repair_timing -setup_margin 0.5``), so that
only paths that the estimates misjudge are left for the ECO. In run r07,
without the margin, 110 endpoints failed at 12.121 ns. A shorter period
brings no new hold check, so the ECO's share goes to setup.

Extraction at the slow corner reads more capacitance than the placement
and global-route estimates. In run r07, 3,043 pins that the last repair had
passed were over the 0.75 ns slew limit after extraction, most of them on
long nets in the engine and on antenna diodes. ``repair_design`` therefore
aims 20% below the slew limit and 10% below the capacitance limit. At 40%
the repair at global route had not finished its first tenth of the nets
after 28 minutes in run r09. Hold is
repaired with a 0.05 ns margin over the SDC's 0.05 ns uncertainty at both
corners.

The estimates still pass some nets that extraction fails: run r10 read 39
pins outside the clock tree over the slew limit (at most 0.86 ns) and one
net into an SRAM address pin over the antenna ratio. A route repair stage
therefore follows detailed routing. The routed wires are extracted with
the kit's OpenRCX rules (the maximum rules for the slow corner, the minimum
rules for the fast one), each in an OpenROAD session of its own, and one
repair round reads them: the driver of each net over 0.675 ns one size up,
or, where the driver is the largest of its family, ``buf_16`` repeaters
(run r12's ``buf_8`` split buffers read 0.877 and 0.765 ns once routed).
The loads of such a net form groups no wider than 150 um; each group whose
centre lies more than 150 um from the driver gets a chain of repeaters on
the line to it, one every 500 um and at least one, and the groups near the
driver stay on it; where no group is far, one ``buf_16`` halfway to the
centre of the loads takes them all. In run r23 a single buffer halfway to
the centre of three scan enable branch buffers 450 to 550 um apart still
drove 0.283 pF of wire, and sign-off read 0.855 ns at the far one. Then a
``buf_4`` beside each SRAM output whose load is over 85% of its
capacitance limit, each of the 640 output nets read on its own (in run
r16 the report of violators listed none, and sign-off failed one at
27.69 fF against 27.56 fF; the margin covers the round's later antenna
diodes, about 1 fF each);
hold repair at the 0.05 ns margin; a ``buf_2`` beside each SRAM input that
fails the antenna check; then placement of the changed cells alone,
routing of the changed nets and antenna repair until no net fails. The
round then extracts its own wires, like the extraction stage with the max
rules at the slow corner and the min rules at the fast, and lists the pins
over 0.75 ns. While any are over, up to two further passes size or split
their nets on that extraction, at the round's margin, repair setup and
hold again, and place, route and repair antennas as before; a pass that
changes no cell ends the round with the pins listed. The
last extraction serves the round's closing report and the next round. The
round leaves out ``repair_design``, whose buffers are sized on wire-load
estimates: in run r11 two of them read 0.84 and 1.05 ns once routed. On run r10's routed
database the extraction read setup +0.678 ns and hold +0.034 ns, against
sign-off's +0.675 ns and +0.026 ns. The B stepping's ECO rounds use the
same round, 5% below the slew limit, on sign-off's own extraction, also
without ``repair_design``: in round r12-e1 it drove a ``clkbuf_16`` at the
end of a long net from a ``clkbuf_2`` that it had sized on wire-load
estimates, and sign-off read 1.785 ns there.
