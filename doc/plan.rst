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
     - Q4.12, 1.0 = 4,096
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
     - 14
     - 10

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

The step is ``mu = min(max(floor(N * 4096 / D), 0), cap)`` for ``D > 0``,
and 0 for ``D <= 0`` (a zero denominator gives a step of zero). ``cap`` is the step
cap register.

The plain least-squares ratio ``Re sum(C* Pc) / sum(|Pc|^2)`` is exactly one
whenever no move meets the limit, because the projection is orthogonal.
Our ratio ``sum(|C|^2) / Re sum(C* Pc)`` instead grows with the share of
the clipping noise that the constraints remove, and the cap bounds it.

The update pass visits every data bin. Per component, with ``Pc`` from the
accumulator:

* ``v = x + tmul(mu, Pc, 14)``.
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
added to the engine pipeline costs 40 cycles per iteration. The measured
processing time is recorded with the RTL.

Timing rule
-----------

A symbol's last cell is taken only when the engine is free, and its first
cell only when its store half is free. When the last cell is accepted in
cycle ``t``, that half's deadline is ``t + 45,000``. In cycle
``t + 45,000`` the first output cell of the symbol is valid on
``m_axis_``. If the previous symbol's output still holds the output stream
in that cycle (``m_axis_tready`` was held low), the symbol starts as soon as
the stream is free and the late flag is set.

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
each. The settings are levels that the core copies at a symbol's last
cell. Nothing else crosses from the registers to the core.

``rst_n`` resets the core domain and ``axil_rst_n`` the register domain.
Each passes through two flip-flops of its own clock, without asynchronous
clear, on both edges. Every register of the domain is reset synchronously
by the synchronizer's output, so no flip-flop changes state between clock
edges. With ``test_mode`` at 1 the synchronizer is bypassed and the tester
drives the reset directly.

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
sets the framing error flag. The symbol is dropped unprocessed, the half
stays free, and the input discards cells up to and including the next
``tlast``.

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
