.. -----------------------------------------------------------------------------
.. spec.rst : specification of the XPIC canceller block
.. -----------------------------------------------------------------------------

===============================================================================
XPIC specification
===============================================================================

1 Design
===============================================================================

The XPIC block cancels cross-polar interference in the return link of a
satellite hub burst demodulator. The hub receives each return beam on a
horizontal (H) and a vertical (V) polarization, and the terminals on each
polarization follow their own burst time plan. Depolarization leaks part of
each polarization into the other. The block takes both channelizer sample
streams, pairs every burst with an overlapping burst of the other
polarization (section 9), estimates the 2x2 channel from the two unique words
(UW) and filters both bursts with a 2x2 MMSE filter of twelve half-symbol taps
per path.
The cleaned symbols go to the per-burst tracking stage with the burst's tag.

The block, ``xpic``, is one flat level in the sky130 high-density cell library
(sky130_fd_sc_hd) with twelve ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It
was planned at about 88,000 cells. Synthesis of the RTL at commit 57efbaf
gives 95,848 cells at the chosen lane count of 4 (section 1.1).

This specification and the interface specification (doc/interface.rst) are the
documents that verification works from. The interface specification gives
everything that is seen at the ports and registers. The reference model
(model/xpic_model) gives the bit-exact arithmetic of the solve and the filter.
Where the RTL differs from these documents, the documents hold.

1.1 Lane count
-------------------------------------------------------------------------------

The lane count N is the package parameter ``xpic_pkg::LANES``. The filter has N
complex lanes and the solve N/2. N is one of 4, 6, 8 and 12, the even values
from 4 to 12 that divide 48, so that the filter keeps time to switch between
pairs (section 12). The value chosen is the one that brings the cell count
nearest 88,000 while the solve budget (section 12) and the outline cap
(section 15) still hold. Every throughput figure below scales with N, and the
value is read back in the VERSION register.

N is set to 4 (commit 57efbaf). Its 95,848 cells (section 1) are 9% over the
plan, and its solve meets the budget (section 12.2). At N = 6 the netlist
does not place within the frozen outline (runs/r74_lane_count.rst). The
solve figures of every N are given in section 12.2.

2 Units and pipeline
===============================================================================

Data flows from the west edge to the east edge. A pair record moves from the
aligner to the solve and on to the filter, and the solve works one pair ahead
of the filter. The units and their clock-gating regions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Unit
     - Region
     - Function
   * - u_capture
     - capture
     - Two sample FIFOs from clk_smp to clk_core with Gray-coded pointers, the
       sample time base, and the writes into the eight capture banks.
   * - u_aligner
     - capture
     - Descriptor queues, the decision rule of section 9, and the pair queue.
   * - u_solve
     - solve
     - N/2 complex multiply-accumulate lanes, a reciprocal square root and a
       sequencer. It correlates the unique words, applies the stored
       least-squares (LS) correction, forms the MMSE system, factors it by
       Cholesky and runs the substitutions. It owns the LS and Cholesky banks.
   * - u_filter
     - filter
     - N complex lanes, sample windows and double-buffered taps (48 complex).
       It owns the read ports of the capture banks and serves the solve's UW
       reads through them.
   * - u_output
     - output
     - Symbol formatting, burst tags and a skid buffer on the symbol port.
   * - u_apb
     - pclk and always-on clk_core
     - APB slave, register file, counters' read path and the window onto the
       shadow LS table.
   * - u_clocks
     - always-on
     - Regional enable registers, regional clock gates, reset synchronizers
       and the synchronizer that gives STATUS.smp_in_reset.

3 Parameters and data formats
===============================================================================

The package ``xpic_pkg`` holds the parameters and formats below. The port-level
formats (sample word, descriptor, symbol word, tag) are given bit by bit in the
interface specification, sections 2 to 4.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Name
     - Value
     - Meaning
   * - LANES
     - 4
     - N, the filter's complex lanes
   * - SOLVE_LANES
     - 2, LANES/2
     - the solve's complex lanes
   * - SAMPLE_W
     - 12
     - bits of I and of Q of a sample, two's complement
   * - RING
     - 2048
     - samples per polarization held in the capture ring
   * - TIME_W
     - 32
     - width of the continuous sample index, compared modulo 2^32
   * - TAP
     - {re[15:0], im[15:0]}
     - one complex tap in Q2.13 (value = integer / 2^13)
   * - TAPS
     - 48
     - taps per pair, index = out_pol * 24 + in_pol * 12 + t, with pol 0 = H,
       pol 1 = V and t = 0 to 11
   * - WIN_OFFSET
     - -4
     - sample offset of tap 0 (see below)
   * - UW_LEN
     - 64
     - QPSK unique-word symbols at the start of every burst
   * - DECIDE
     - 448
     - symbols after a burst's start at which the aligner decides it
   * - DESC_LEAD
     - 576
     - symbols by which a descriptor must lead its burst's start

A burst carries two samples per symbol, and symbol k of a burst that starts at
continuous sample index s lies at s + 2k. Output symbol k of burst p, which
starts at s_p, on output polarization out_pol, is::

   y[k] = sum over in_pol, t of tap[out_pol*24 + in_pol*12 + t] * x_in_pol[s_p + 2k + t - 4]

so both inputs are read at the output burst's own sample times, and each path
spans twelve samples from two symbols before symbol k to 3.5 symbols after it.
Rounding and saturation of the products and of the output symbol are those of
the reference model.

4 Clocks and modes
===============================================================================

The block has three clocks, which are mutually asynchronous in functional
operation.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 34 20

   * - Clock
     - Frequency
     - Period (ns)
     - Source
     - Pin side
   * - clk_core
     - 106.25 MHz
     - 9.4118
     - chip clock generator
     - north
   * - clk_smp
     - 76.8 MHz
     - 13.0209
     - channelizer output clock
     - west
   * - pclk
     - 50 MHz
     - 20.0
     - APB clock
     - north

Two timing modes are signed off. In ``func`` the ports scan_en and scan_mode
are held at 0. In ``shift`` both are held at 1 and all three clock ports carry
the chip's 25 MHz test clock as one synchronous group, the functional resets
are held inactive, and scan_mode bypasses the reset synchronizers. Setup
uncertainty is 3% of each period (0.283 ns on clk_core, 0.391 ns on clk_smp,
0.6 ns on pclk, 1.2 ns in shift) and hold uncertainty 50 ps.

5 Resets
===============================================================================

Each clock domain has its own active-low reset port (rst_core_n, rst_smp_n,
rst_apb_n). A reset is asserted asynchronously and released through a
two-stage synchronizer in its own domain. The synchronizer releases at the
second or third rising edge of its clock after the port rises, depending on
where the release falls against its first stage, so the domain's logic takes
its first action at the third or fourth edge.

While the synchronized core reset is low, every regional clock gate is open
(section 6), so each gated region takes its reset on a clock edge and flushes
the pipeline registers that have no reset. desc_h_ready, desc_v_ready,
sym_h_valid and sym_v_valid are held low in the top level while the core is in
reset, because a region's reset reaches its registers only on that region's
edge. A register cleared by the synchronized core reset gates
them, and it opens the four handshakes at the first clk_core edge after the
release, so the ports stay closed for one cycle more than the regions.

5.1 Minimum lengths
-------------------------------------------------------------------------------

A reset must hold long enough for every domain it reaches to see it, drop the
transfer in flight and settle its handshakes. Each reset reaches its own domain
directly and the other domains through a synchronized "peer in reset" flag,
which takes up to three edges of the receiving clock. A toggle handshake still
in flight needs up to three further edges to settle. Sixteen periods of the
slowest clock reached are more than twice these six edges.
The resulting figures are the specification's minimum lengths.

.. list-table::
   :header-rows: 1
   :widths: 16 34 24 26

   * - Reset
     - Clocks reached
     - Slowest period (ns)
     - Minimum length (ns)
   * - rst_core_n
     - clk_core, pclk, clk_smp
     - 20.0 (pclk)
     - 320
   * - rst_smp_n
     - clk_smp, clk_core
     - 13.0209 (clk_smp)
     - 210
   * - rst_apb_n
     - pclk, clk_core, clk_smp
     - 20.0 (pclk)
     - 320

A pulse shorter than its minimum length asserts the logic of its own domain,
but the outcome in the other domains is then not specified.

5.2 Reset of one domain alone
-------------------------------------------------------------------------------

A reset of one domain alone leaves the other domains running. They learn of it
through the synchronized flag, drop the transfer in flight and resume at the
next burst or APB access. No port accepts a transfer while the logic behind it
is in reset. The outcome of each reset alone is summarized below, and the
interface specification, section 8, gives what is seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Outcome
   * - rst_smp_n
     - The sample FIFOs are emptied and samples are lost until release. The
       time base is lost (section 8), so every queued descriptor and pair is
       flushed and counted, the solve abandons its pair, a burst already
       started on the symbol port ends with a last beat and the drop flag, and
       a burst not yet started is dropped. STATUS.smp_in_reset is 1 for the
       duration. It comes from a synchronizer on the always-on clk_core
       branch, so it holds while the capture region is closed.
       Processing resumes once both streams have shown a frame mark.
   * - rst_core_n
     - Every clk_core register returns to its reset value, the configuration
       registers and counters included. Output valids and desc_*_ready are low,
       so a burst in flight on the symbol port stops without a last beat. APB
       accesses end with apb_slverr. Both LS tables become invalid
       (section 7.6), the time base is lost and CTRL.enable is 0. Software must
       configure the block, load and swap a table, and set CTRL.enable again.
   * - rst_apb_n
     - The pclk side of the APB slave is reset and apb_ready is low. A register
       or window access in flight takes effect entirely or not at all. The
       registers, which live on the clk_core side, keep their values, and the
       datapath goes on without interruption.

6 Clock-gating regions
===============================================================================

clk_core feeds four gated regions and an always-on branch. Each region has one
regional gate (``sky130_fd_sc_hd__sdlclkp_4``, test enable on scan_en). Its
registered enable ``region_on[r]`` takes the region's wake term at every edge
and feeds the region's units. A copy of that register, ``gate_enable_q[r]``,
takes the same wake term and drives the gate alone, so the gate sees its
register with nothing between and the units' load never buffers that wire.
The enable registers and their copies reset to 1, so all four regions clock
while the core reset is held and every region takes its reset on an edge.
The wake terms are below. Every wake term also includes
clear_req, the 8-cycle level that clears the counters, so that every counter
sees the clear.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Index
     - Region
     - Wake term
   * - 0
     - capture
     - cfg_enable, desc_h_valid, desc_v_valid, capture_busy, aligner_busy
   * - 1
     - solve
     - pair_valid, ls_req, swap_req, solve_busy
   * - 2
     - filter
     - tap_valid, commit_valid, bank_rd_req, filter_busy
   * - 3
     - output
     - flt_valid, output_busy

A wake term that rises after edge k sets region_on and its copy at edge k+1,
the gate's latch opens in the following low phase, and the first gated edge
is k+2. The region therefore clocks within two edges after its wake rises.
Three rules make this safe. Every ready that a gated unit drives is ANDed with its own
region_on, so a region accepts nothing on an edge it does not see. A unit's
busy output is high while it holds work or any of its output valids is high,
so a sender never stops with a valid raised. Requests into a region are held
until accepted and are never pulses.

The always-on branch holds u_clocks and the clk_core side of u_apb. The
synthesis-inferred local gates inside the regions are ``sdlclkp`` cells with
the test enable on scan_en as well. At least 85% of clk_core flops sit behind a
clock gate.

7 Memories
===============================================================================

7.1 Arrangement
-------------------------------------------------------------------------------

All twelve memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros
(683.1 um x 416.5 um, 512 words of 32 bits, one read-write and one read port),
each behind the wrapper ``xpic_sram`` and clocked by clk_core only. Each port
has one owner region, and a request from another unit raises the owner's wake
and waits for it. The use of each instance is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Instances
     - Content
     - Port 0 (owner)
     - Port 1 (owner)
   * - bank_h0 to bank_h3
     - H sample ring
     - capture writes (capture)
     - filter reads, solve UW reads served by the filter (filter)
   * - bank_v0 to bank_v3
     - V sample ring
     - capture writes (capture)
     - filter reads, solve UW reads served by the filter (filter)
   * - ls0, ls1
     - LS tables, active and shadow
     - solve reads the active table, APB reads and writes the shadow (solve)
     - unused, clk1 tied low
   * - chol0, chol1
     - MMSE system and Cholesky factor
     - solve (solve)
     - solve (solve)

7.2 Access timing
-------------------------------------------------------------------------------

A read whose enable is high at rising edge k gives its data from edge k+1,
because the macro drives dout after the falling edge and the wrapper's register
takes it at the next rising edge with nothing between the pin and the register.
A unit that drives the address from a register therefore sees the data two
cycles later. The data holds until the port's next read. A write with enable
and write enable high at edge k writes the data under the byte mask. No port
reads an address in the cycle in which the other port writes it. On the
capture banks this is guaranteed by the overrun check of section 13, which cuts
a burst before the capture writes over a sample that the burst still needs.

Port 1 of the capture banks serves the filter's sample windows and the solve's
unique-word reads. The solve's read has priority, but when a window loses its
read to the solve, bank_rd_ready falls for the next cycle and the window is
served then. The solve reads one polarization for 128 cycles
in a row, longer than a window's samples last, so without this rule a window
could wait out the whole read run. The solve's 256 unique-word reads of a pair
then take about 300 cycles (estimate from the filter unit bench at commit
eb6c51f).

7.3 Capture bank word and ring address
-------------------------------------------------------------------------------

Each polarization's ring holds 2,048 samples in four banks of 512 words, which
is 1,024 symbols or about two 512-symbol bursts. A sample of continuous index i
is stored in bank i mod 4 at word (i mod 2048) / 4, that is bank = i[1:0] and
word = i[10:2]. Four consecutive samples thus lie in one word address across
the four banks and are read in one cycle. The bank word is laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 31:24
     - 0
   * - 23:12
     - I, two's complement
   * - 11:0
     - Q, two's complement

7.4 LS table layout
-------------------------------------------------------------------------------

One LS table fills one macro and serves the four UW pairs. UW pair u (0 to 3)
occupies the 128 words from u * 128. Matrices are stored row-major, one complex
coefficient a word. UW symbols are QPSK at two bits a symbol and sixteen
symbols a word, with symbol j of a word in bits 2j+1 (sign of I) and 2j (sign
of Q), where 0 stands for +1 and 1 for -1. The section of one UW pair is laid
out as below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Word (from u * 128)
     - Content
   * - 0 to 63
     - joint 8x8 correction of the UW pair
   * - 64 to 79
     - 4x4 correction of the H unique word alone
   * - 80 to 95
     - 4x4 correction of the V unique word alone
   * - 96 to 99
     - H unique-word symbols, symbols 0 to 15 in word 96
   * - 100 to 103
     - V unique-word symbols, symbols 0 to 15 in word 100
   * - 104 to 127
     - reserved, not read

7.5 Coefficient and Cholesky word formats
-------------------------------------------------------------------------------

These formats are set by the solve's precision study (model/precision_study.py),
and the bit-exact solve model (model/xpic_model/solve.py) and the solve's RTL
use them. Every pivot of the regularized system is at least the noise power,
so the pivots span the system's spread, about the per-sample SNR. At 60 dB the
noise lies about 2^-20 below the largest diagonal, and the band, the factor
and the reciprocal pivots must carry 23 to 26 fractional bits to keep the
rounding well below it. An error in a reciprocal pivot acts as an error in its
pivot, so the reciprocal needs the factor's precision. The formats are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Quantity
     - Format in the model
   * - LS coefficient (table words 0 to 95 of a section)
     - one word {re[15:0], im[15:0]}, each signed, value = integer / 2^21
   * - NOISE register
     - 24 bits unsigned, noise power per sample in units of 2^-6 LSB squared
   * - channel estimate
     - 16 bits signed per part, in sample units / 2^4
   * - system entries
     - 28 bits per part, Q1.26, after the smallest right shift that puts the
       largest diagonal below 2^26
   * - Cholesky factor entries
     - 24 bits per part, Q0.23
   * - reciprocal pivot
     - 23-bit mantissa, Q0.23, and a 4-bit exponent
   * - forward substitution values
     - 24 bits per part, Q1.22
   * - back substitution values and solution
     - 24 bits per part, Q5.18
   * - tap
     - 16 bits per part, Q2.13

The lanes multiply a 24-bit by a 28-bit complex operand into a 52-bit
accumulate. The reciprocal square root reads a seed of 3/2 y and y^3/2 for
y = 1/sqrt(x) from a 96-entry table on the top 7 bits of the normalized
pivot, takes a first Newton step in one product, y1 = 3/2 y - x y^3/2, and a
second full step, and gives its mantissa 8 cycles after the pivot. A pivot
that rounding leaves below the noise, normalized like the band, is taken at
the noise, and with NOISE at 0 a pivot of zero or below is taken at one LSB.
NOISE is added to every diagonal of the band unrounded, as four times the
register in the band's units of 2^-8 LSB squared, and is rounded half up with
the band at its normalizing shift.

The study draws random channels at -12 dBFS with the cross paths 10 dB down,
at per-sample SNRs of 15 to 60 dB, the upper end being what 12-bit samples
carry at that level. It solves aligned, even-offset (6 samples), odd-offset
(7 samples) and alone bursts with the model, NOISE at the noise power, and
compares each output's SINR with that of float64 MMSE taps from the model's
own channel estimate. Run with its default settings (8 channels a row) on a
clean checkout of commit 1ccec40, it gives the worst losses below, all within
its 0.5 dB limit. The largest mean loss of a row is 0.072 dB.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - SNR (dB)
     - Aligned
     - Even offset
     - Odd offset
     - Alone
   * - 15
     - 0.005
     - 0.008
     - 0.008
     - 0.004
   * - 20
     - 0.008
     - 0.009
     - 0.016
     - 0.014
   * - 25
     - 0.019
     - 0.021
     - 0.010
     - 0.046
   * - 30
     - 0.052
     - 0.021
     - 0.014
     - 0.066
   * - 35
     - 0.046
     - 0.035
     - 0.012
     - 0.104
   * - 40
     - 0.063
     - 0.023
     - 0.012
     - 0.220
   * - 45
     - 0.049
     - 0.019
     - 0.010
     - 0.191
   * - 50
     - 0.103
     - 0.046
     - 0.014
     - 0.144
   * - 55
     - 0.095
     - 0.099
     - 0.011
     - 0.207
   * - 60
     - 0.195
     - 0.101
     - 0.043
     - 0.355

The samples' own quantization noise, 1/6 LSB squared, is part of the noise
power that NOISE states. At lower levels it dominates at high SNR, and the
study's option --quantization counts it. With NOISE below the quantization
noise the system is regularized too little, and at -30 dBFS the loss is then
73.5 dB (commit 1ccec40).

The precision holds for input levels from -9 to -35 dBFS, the level being the
RMS magnitude of the complex samples of both streams against 2,048 LSB, with
NOISE counting the quantization noise. This is the specification's input
range (interface specification, section 2). The study was run with
--quantization on the model of commit 81a25dc at the levels below, with seed 1
at every level and seeds 2 and 3 at the edges of the range. Each figure is the
worst loss in dB over the four kinds of pair and the ten SNRs, against the
study's limit of 0.5 dB. Above the range the worst loss falls on bursts alone
at 45 to 50 dB of SNR. Below it the taps (Q2.13) grow as the level falls and
saturate (design review, section 5, CR-22).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level (dBFS)
     - Seed 1
     - Seed 2
     - Seed 3
   * - -3
     - 0.921
     - 
     - 
   * - -6
     - 0.524
     - 0.589
     - 0.410
   * - -9
     - 0.451
     - 0.379
     - 0.391
   * - -12
     - 0.227
     - 
     - 
   * - -15
     - 0.224
     - 
     - 
   * - -18
     - 0.172
     - 
     - 
   * - -21
     - 0.178
     - 
     - 
   * - -24
     - 0.138
     - 
     - 
   * - -27
     - 0.212
     - 
     - 
   * - -30
     - 0.171
     - 
     - 
   * - -32
     - 0.175
     - 
     - 
   * - -33
     - 0.183
     - 
     - 
   * - -34
     - 0.238
     - 
     - 
   * - -35
     - 0.213
     - 0.226
     - 0.173
   * - -36
     - 0.349
     - 0.400
     - 1.150
   * - -37
     - 3.762
     - 
     - 
   * - -38
     - 9.312
     - 
     - 
   * - -40
     - 15.389
     - 
     - 

The solve's sequencer places its working values in chol0 and chol1 as
below. Port 0 writes both macros at one address.
A complex entry keeps its real part in chol0 and its imaginary part in chol1
at one address, each sign-extended to 32 bits, so a read takes the read ports
of both macros. The reciprocal pivots and the taps are written alike to both
macros.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Words
     - Content
   * - 0 to 31
     - band pattern of the system
   * - 32 to 223
     - Cholesky factor
   * - 224 to 255
     - reciprocal pivots, {5'b0, mantissa, exponent}
   * - 256 to 319
     - forward substitution values, rounded to the solution format
   * - 320 to 367
     - the 48 taps
   * - 368 to 383
     - UW correlations

7.6 Table state and swap
-------------------------------------------------------------------------------

One LS macro holds the active table, which the solve reads, and the other holds
the shadow table, which software loads through LS_WINDOW. The shadow table is
always the one that is not active. After rst_core_n, ls0 is active and both
tables are invalid (STATUS.table_valid = 0), because a core reset can fall in
the middle of a load. While the active table is invalid, every burst is dropped
and counted in CNT_NOTABLE. A swap makes the shadow table active and marks it
valid. It takes effect at once when no pair is being solved, and otherwise at
the end of the pair in progress, which uses one table from its start to its
end.

8 Time base and descriptor handling
===============================================================================

Descriptor start times count samples from the channelizer's frame mark
(smp_frame). The capture turns them into one continuous 32-bit sample index
that the aligner, the solve and the filter all use.

Each stream counts samples from its frame marks. Since it was last lost, the
time base becomes valid at the first frame whose marks are taken on both
streams. The continuous index of each stream is 0 at its own mark of that
frame and counts the samples written since, so the two indices agree. The
block's 2-bit frame count starts at 0 at that frame's H mark and steps at each
later H mark. frame_base is the continuous index of the current frame's H
mark.

The stream whose mark is taken first waits for the other. If it has written
more than P samples since its mark, the mark included, when the other
stream's mark is taken, the two marks are taken to belong to different frames.
Its mark is then discarded, and it waits for its next mark. The samples are
counted in the clk_core cycle in which the later mark is read, and an H sample
read in that cycle counts before the V sample. A stream that shows another
mark while it waits counts from that mark. The pairing limit P follows
FRAME_LEN as in the table below. With FRAME_LEN nonzero it is below half a
frame.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - FRAME_LEN
     - Pairing limit P (samples)
   * - 0
     - 64
   * - 1 and 2, below the range
     - 0
   * - 3 and 4, below the range
     - 1
   * - 5 to 128
     - (FRAME_LEN - 1) / 2, rounded down
   * - 129 to 16,777,215
     - 64

The marks of one frame must pair with a sample of margin, that is, the stream
marked first must have written at most P - 1 samples when the other stream's
mark is taken. The margin is needed because the two sample FIFOs synchronize
their write pointers apart, so one stream's sample can be read a clk_core
cycle later than the other's. A mark that is missed on one stream alone then
delays the time base by one frame, because the other stream's next mark comes
more than P samples after the waiting stream's mark. This holds while both
streams present samples in the same cycles apart from the cycles of their
marks. A mark is missed when the capture opens between the two marks of a
frame. With FRAME_LEN at 0 the frame length is unknown to the capture, and the
rule then holds only for frames of at least 129 samples.

FRAME_LEN must be 0 or lie from 5 to 16,777,215 samples. From 5 on, P is at
least 2, so marks presented in one cycle pair with the margin, although the H
mark counts as one sample written when the V mark is taken. The register also
takes the values 1 to 4, and P then follows the table. At 1 and 2 no two
marks pair, so the time base stays invalid and every descriptor is dropped
and counted in CNT_NOTIME. At 3 and 4 marks pair without the margin.

A descriptor's 24-bit start counts from the mark of the frame named by its
2-bit frame field f. On receipt it is compared with the frame count c and
converted as below. FRAME_LEN is the register of that name.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - (f - c) mod 4
     - Frame
     - Continuous start
   * - 0
     - current
     - frame_base + start
   * - 1
     - next
     - frame_base + FRAME_LEN + start
   * - 3
     - previous
     - frame_base - FRAME_LEN + start
   * - 2
     - none
     - dropped and counted in CNT_NOTIME

The time base is lost on a reset of clk_smp or clk_core logic, when CTRL.enable
is cleared, when a frame mark on either stream lies at a distance from that
stream's previous mark that differs from a nonzero FRAME_LEN, and when samples
are lost to a full sample FIFO. A FIFO loss drops the time base because every
later index of that stream would be short by the samples lost. A loss sets
STATUS.time_lost and clears STATUS.time_valid. On a loss the aligner flushes
every queued descriptor and pair and counts them in CNT_FLUSH, the solve
abandons its pair, the filter ends a burst already started on the symbol port
with a last beat and the drop flag and drops a burst not yet started.
Descriptors received while the time base is invalid are accepted, dropped and
counted in CNT_NOTIME.

After a release of rst_smp_n while CTRL.enable is 1, and after CTRL.enable is
set, the capture flushes its FIFOs and then opens the sample crossing again.
The flush runs for three clk_core cycles, the depth of the write pointer's
synchronizer, so each FIFO's read pointer is set to the write side's own
pointer. The clk_smp side opens only when both FIFOs show it that read pointer.
The flushed pointer can reach the clk_smp side after the accept flag, because a
core reset returns the read pointer to 0 and the capture region can close
before the read side has taken the write pointer across, and a clk_smp reset
with the region closed leaves the old read pointer in place. A stale read
pointer 16 entries from the write pointer would read as a full FIFO. The first
sample is taken 4 to 8 clk_smp cycles after the release or the enable, as the
capture unit bench measured it on the RTL of commit 352a92a at clk_core periods
of 5.0 to 12.8 ns. In its runs of 400 core resets and 400 clk_smp resets at the
rated input the clk_smp side opened 6 to 7 cycles after the enable. A frame
mark on a sample that is not taken is missed, and the time base then waits for
the next frame.

A value of 0 in FRAME_LEN turns the distance check off. A write to FRAME_LEN
is used from the next frame mark on, for the distance check and the pairing
limit of that mark and of every later one, and for every descriptor taken
after the write. A change
while CTRL.enable is 1 therefore loses the time base at the next mark unless
the frame that ends there already has the new length, so software changes
FRAME_LEN with CTRL.enable at 0.

9 Aligner decision rule
===============================================================================

Every burst is decided once, when the H write index reaches its start plus 448
symbols (896 samples), against the descriptors already received. Bursts are
decided in start order. Of bursts that start together, H goes first, then the
lower id, and then the lower slot of the store. At its decision the burst's
candidate is the undecided burst of the other polarization that overlaps it
and starts first, with any overlap counting (offsets up to 1,023 samples).
Ties go to the lower id and then to the lower slot. The burst pairs with its
candidate only if no other known undecided burst of its own polarization
overlaps the candidate by more samples than the burst does. Otherwise it is
processed alone and the candidate stays undecided. A burst that overlaps no
undecided burst is processed alone. Pairs and alone bursts enter the pair
queue in decision order, and the output keeps that order.

The candidate is the earliest overlapping burst, which is not always the one
that the burst overlaps most, so a pair may cancel with the channel of a burst
that shares fewer samples with it than another one would. The rule is chosen
for the order of the pair queue that it gives, which bounds the time that a
burst waits behind the entries decided before it (section 13).

The aligner's store holds eight descriptors per polarization, from acceptance
until their pair or burst leaves the aligner, and desc_*_ready of a
polarization is low while its eight slots are full. The decision engine scans
the store slot by slot. A decision takes 49 clk_core cycles when the burst has
a candidate and 34 when it has none, as measured in the top-level testbench on
the RTL of commit 9dcc93c, and desc_*_ready is low while it runs.

The slots of each polarization are numbered 0 to 7. A descriptor takes the
lowest free slot of its polarization when it is taken. The slot is freed when
the descriptor is dropped on receipt, when its pair or alone burst reaches the
head of the pair queue and is offered to the solve or dropped there, and when
the time base is lost. The slot decides only between two descriptors of one
polarization with the same start and id, which announce one burst twice and
which a correct plan never sends. They go in the order in which they were
taken, unless a slot below the first one's was freed between the two
acceptances, in which case the later one goes first. Since they may differ in
length and UW pair, the outcome can be seen at the symbol port.

The descriptor lead of 1,152 samples (576 symbols) makes every rival known at
decision time. Counted in samples, a candidate c starts no later than
b0 + 1,023, where b0 is the start of the burst being decided. A burst of the
same polarization that could overlap c more must share at least two samples
with c, because the burst being decided shares at least one, so it starts no
later than b0 + 1,023 + 1,022 = b0 + 2,045. A descriptor taken with the lead is
taken by its start less 1,152 samples, that is by b0 + 893, before the decision
at b0 + 896. The same bound holds for the candidate itself.

To keep this exact, desc_*_ready is held low from the moment the H write index
reaches the start plus 887 samples of the earliest undecided burst until that
burst is decided. The bursts known to a decision are then exactly those whose
descriptors were taken before it was due. A rival's descriptor taken with the
lead is therefore taken by b0 + 886. One that meets the hold is taken after
the decision, with less than the lead, and the decision is made without it.
The lead counts from the edge at which a descriptor is taken, so a source must
present each descriptor early enough to be taken with it (interface
specification, section 3.2).

A descriptor taken when the H write index has reached its start plus 864
samples (32 samples before its decision) is late. A late descriptor is queued
alone at once if the write index is at most its start plus 1,792 samples, the
ring less a margin of 256 samples, and is otherwise dropped and counted in
CNT_LATE. The margin covers the decision and the solve of such a burst when
the solve is free. Section 13.2 gives the age at which the burst's first
window is read and the inputs at which the margin holds, which are the rated
input of N = 4, 6 and 8 and, at N = 12, inputs up to the limit given there. A
decided pair or burst that reaches the head of the pair queue with its start
more than 1,792 samples behind the write index is dropped and counted in
CNT_OVERRUN.

The rule gives the pair queue the following order. Every burst decided after
an entry of the pair queue, with a descriptor taken with the full lead, starts
no earlier than the entry's later burst, and no earlier than the end of the
entry's burst of its own polarization. Let b be the burst whose decision made
the entry and c its candidate, if it paired. A burst x decided later was
undecided at b's decision, and b was then the earliest undecided burst, so x
starts no earlier than b. If x has b's polarization, it does not overlap b and
therefore starts at or after b's end, which lies after c's start because c
overlaps b. If x has c's polarization and started before c, it would start
inside b, since c starts before b ends, and it would be known at b's decision
by the bound above. It would then have been the candidate in place of c. So x
starts no earlier than c, and because it does not overlap c, at or after c's
end. When the entry is an alone burst b, x starts no earlier than b, and at or
after b's end if it has b's polarization.

The example below shows the rule on two plans whose bursts are all 512 symbols
long, with starts H0 at 0, H1 at 512, V0 at 400 and V1 at 912.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - Burst
     - Decided at
     - Candidate
     - Outcome
   * - H0
     - 448
     - V0 (overlap 112)
     - H1 overlaps V0 by 400, which is more, so H0 is processed alone.
   * - V0
     - 848
     - H1 (overlap 400)
     - V1 overlaps H1 by 112 only, so V0 pairs with H1 (offset 112).
   * - H1
     - 960
     - none
     - already decided with V0
   * - V1
     - 1,360
     - the next H burst, if any
     - decided by the same rule

The second example has bursts of unequal lengths, with its starts and decision
times in samples: H2 of 64 symbols at 0, V2 of 441 symbols at -43 and H3 of
442 symbols at 376. V2 overlaps H2 by 128 samples and H3 by 463.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - Burst
     - Decided at
     - Candidate
     - Outcome
   * - V2
     - 853
     - H2 (starts first)
     - No other V burst overlaps H2, so V2 pairs with H2 (offset 43 samples).
   * - H2
     - 896
     - none
     - already decided with V2
   * - H3
     - 1,272
     - none
     - No undecided V burst overlaps H3, so it is processed alone behind the
       pair (V2, H2), which it starts after.

10 Tap solve
===============================================================================

For each pair the solve reads both unique words from the capture banks,
correlates each received polarization against the UW symbols of the table and
multiplies the correlations by the stored LS correction. This gives the 2x2
channel with four half-symbol taps per path. The pair is aligned when both
bursts are present, start at the same sample and use the same UW pair index. An
aligned pair uses the joint 8x8 correction of its UW pair. Every other pair,
offset or alone, uses the 4x4 correction of each transmitter's own unique word,
because the joint correction assumes both unique words in the same samples.

The solve then forms the 24x24 MMSE system, regularized by NOISE, and solves it
by Cholesky factorization. The two polarizations' unknowns are interleaved,
which makes the system a band of lower bandwidth 7. The band is factored by a
right-looking Cholesky, with the reciprocal square root giving each pivot and
each right-hand side carried as a border row, which performs the forward
substitution. A pivot that rounding leaves below the normalized noise, the
least pivot that the regularized system has, is taken at the noise (section
7.5). A back substitution for each output polarization follows. A pair
whose starts differ by an odd number of samples needs one system per output,
because the two outputs see the other polarization at different sample phases.
Every other pair solves one system for both outputs. The result is twelve
half-symbol taps per path, 48 taps in all, which are loaded into the filter's
shadow tap set and committed with the pair record. An alone burst uses a 12x12
direct-path system, and its cross taps and the other output's taps are 0.

The pair is decided before the later burst's unique word has been captured, so
the solve holds its sample reads until the capture has written the last
unique-word sample of the later burst, and of the burst itself when it is
alone. A read is counted as overtaken only when the capture is within four
samples of overwriting the sample it reads, so a sample not yet written never
counts as an overrun, and pairs offset by up to 511 symbols are solved.

The solve registers NOISE and takes the active LS table when it accepts a pair
from the pair queue, not at the pair's decision (interface specification,
section 6.2), and every system of the pair is regularized by that copy. The
reference model takes both at the pair's decision, which gives the same values
whenever no decided pair waits in the pair queue when NOISE is written or a
swap takes effect.

11 Filter and output
===============================================================================

The filter applies the committed 48 taps to both rings, N complex MACs per
cycle, following the equation of section 3. It holds two tap sets, so the next
pair's taps load behind the running pair. The output unit formats the symbols,
attaches the tags and feeds the symbol port through a skid buffer. The beat
rule, beat order and tag format are given in the interface specification,
section 4.

12 Throughput and latency
===============================================================================

12.1 Filter and switching time
-------------------------------------------------------------------------------

A paired symbol needs 2 outputs x 2 inputs x 12 taps = 48 complex MACs. A
512-symbol pair thus costs 24,576 MACs, or 24,576/N lane cycles. The sustained
target of one pair per 25,600/N clk_core cycles leaves 1,024/N cycles between
pairs for switching. An alone burst needs 12 MACs a symbol, and it takes 3
cycles a symbol at N = 4, 2.23 at N = 6 and 8 and 1.33 at N = 12, so two
alone bursts cost less than one pair.

At the rated input of 2N Msym/s a 512-symbol burst lasts 256/N us, which is
256/N x 106.25 = 27,200/N clk_core cycles. The target is 25,600/27,200 = 94%
of that, which leaves 6% in hand. The figures for each allowed N are below,
rounded down where the figure is a limit.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (clk_core cycles)
     - N = 4
     - N = 6
     - N = 8
     - N = 12
   * - filter cycles per paired symbol, 48/N
     - 12
     - 8
     - 6
     - 4
   * - filter cycles per alone symbol
     - 3
     - 2.23
     - 2.23
     - 1.33
   * - filter cycles per pair, 512 paired symbols
     - 6,144
     - 4,096
     - 3,072
     - 2,048
   * - target per pair, 25,600/N
     - 6,400
     - 4,266
     - 3,200
     - 2,133
   * - switching time, target less filter cycles
     - 256
     - 170
     - 128
     - 85
   * - rated input per pair, 27,200/N
     - 6,800
     - 4,533
     - 3,400
     - 2,267
   * - solve budget, 19,125/N
     - 4,781
     - 3,187
     - 2,390
     - 1,593

The filter cycles per symbol are the mean intervals between beats given in
the interface specification, section 4.2. A paired symbol takes 48/N cycles
at every N, so the filter leaves the switching time of the table at each N.
At N = 12 the solve of an odd-offset pair (2,269 cycles on the RTL, section
12.2) exceeds the target per pair of 2,133, so odd-offset pairs back to back
at the rated input lose bursts. At N = 12 the figures of this section hold up
to an input of 16.8 Msym/s per polarization (section 13.2), where the target
per pair is 3,047 cycles.

The sample rate per polarization at the rated input is 4N Msample/s,
16 Msample/s at N = 4 and at most 48 Msample/s at N = 12, which clk_smp
(76.8 MHz) takes with one sample a cycle and clk_core drains at one sample a
cycle per stream.

At the chosen N = 4 the rated input is 8 Msym/s per polarization, a
512-symbol burst lasts 64 us (6,800 clk_core cycles), and the filter spends
12 cycles a paired symbol and 6,144 cycles a 512-symbol pair, against the
target of 25,600/4 = 6,400 cycles.

The testbench's workload run drives back-to-back 512-symbol pairs on both
polarizations at one pair per 25,400/N cycles for at least eight pairs and
measures the mean number of clk_core cycles between the last beats of
consecutive pairs. The goal is that figure times N at most 25,600. The results
below are from the sign-off bench at commit c341b67.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Goal
     - Measured
   * - pair_cycles, clk_core cycles between pairs
     - 6,400
     - 6,351.5
   * - pair_cycles x N
     - at most 25,600
     - 25,406

The input rate of the run sets this pace (25,400/4 = 6,350 cycles a pair),
so the figure shows that the block keeps up with that input. It is not a
measure of the block's own upper limit. The same run with the testbench built
at N = 8 gave 3,179.8 cycles a pair (25,438 times N) on the RTL of commit
c341b67, every symbol equal to the model's. The filter unit bench, which
feeds back-to-back pairs together with the solve's read runs, measured the
cycles between 512-symbol pairs below on the RTL of commit c341b67.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (clk_core cycles)
     - N = 4
     - N = 6
     - N = 8
     - N = 12
   * - filter unit bench, cycles between pairs
     - 6,159 to 6,160
     - 4,111 to 4,112
     - 3,087 to 3,088
     - 2,111 to 2,113

12.2 Solve latency
-------------------------------------------------------------------------------

The solve latency is counted from the later of the pair's acceptance and the
capture of the last sample of the later unique word, to the commit of the 48
taps. It must stay within 360 symbol periods at the rated input. One symbol
period at 2N Msym/s is 106.25/(2N) = 53.125/N clk_core cycles, so the budget
is 360 x 53.125/N = 19,125/N cycles, 4,781 at N = 4. The cycle model
(model/solve_cycles.py) counts the figure from the memory ports and the
dependencies of the sequencer's schedule, and its results are below. The
solve's unit bench measured 6 cycles more than the model for each kind of
pair with two, three, four and six lanes, so the model is 0.2% to 0.8% short
of the RTL. With the two lanes of N = 4 it measured 3,037 cycles for an odd
offset, 1,739 aligned, 1,707 for an even offset and 977 alone, with three
lanes 2,397, 1,419, 1,387 and 777, and with four and with six lanes 2,269,
1,355, 1,323 and 737.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - N
     - Aligned pair
     - Odd offset
     - Alone
     - Budget
     - Result
   * - 4
     - 1,733
     - 3,031
     - 971
     - 4,781
     - met
   * - 6
     - 1,413
     - 2,391
     - 771
     - 3,187
     - met
   * - 8
     - 1,349
     - 2,263
     - 731
     - 2,390
     - met
   * - 12
     - 1,349
     - 2,263
     - 731
     - 1,593
     - missed by 670

A pair with an odd offset factors two systems, one per output, and sets the
figure. At N = 4 its largest phases are the two factorizations (832 cycles
each), the two back substitutions (416 each) and the UW correlation (268). A
factor step issues 42 window and border updates, 26 cycles on the two lanes of
N = 4. A complex entry of the system and the factor takes the read ports of
both Cholesky banks (section 7.5), so a factor step also reads the
next row of the band one entry a cycle on port 1, each once the window has
used the entry it replaces, which sets the step at 19 cycles at N = 6. From
N = 8 on the factor step is set by the pivot chain, 17 cycles: the scale of
the first factor entry (5 cycles), the update of the next pivot (4 cycles)
and the reciprocal square root (8 cycles), which normalizes the pivot and
looks up its seed in the cycle in which the lane's accumulator holds it and
hands its result from the multiplier's registers straight to the lanes. A
back substitution step reads its factor row, the next pivot and the two
solution entries one a cycle on port 1 with the two lanes of N = 4, 13
cycles. From three lanes on it reads them on both ports, since port 0 is
free of writes except for the two tap writes, and the step is set at 10
cycles by the chain of the scale and the first update. N = 12 misses the
budget, and its figures equal those of N = 8 because the chain, not the lane
count, sets both steps.

13 Ring budget and overrun
===============================================================================

The ring holds 2,048 samples (1,024 symbols) per polarization. The filter
reads each entry of the pair queue, a pair or a burst alone, from its first
window, which starts four samples before the entry's earlier burst
(WIN_OFFSET). A window read is overtaken when the capture write index is more
than 2,032 samples past it. The 16 samples short of the ring cover the
comparison's one-cycle-old index and a read still on its way to the macro. The
age of the first window when it is read, that is the write index less the
window's start, must therefore stay within 2,032 samples. Figures in this
section are in samples at the rated input of 4N Msample/s per polarization,
where one sample lasts 106.25/(4N) clk_core cycles and one symbol period two
samples.

The first window of an entry is read once the entry's taps are committed and
the filter has sent the entry ahead. The solve takes an entry when it has
committed the entry ahead, starts it when the later burst's unique word has
been captured, and commits it once the filter has taken the taps of the entry
ahead. The first window is therefore read at the latest of the four times
below, each an event followed by the steps that still come after it, and its
age is that time less the window's start.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Event
     - Followed by
   * - decision, 896 samples after the earlier start
     - solve latency, window
   * - later burst's unique word captured, 128 samples after the later start
     - solve latency, window
   * - solve of the entry ahead committed
     - solve latency, window
   * - last beat of the entry ahead
     - filter switching time, window

Once an entry has started, the filter sends its beats faster than the input
brings symbols, at the mean intervals given in the interface specification,
section 4.2. A beat of a pair carries both bursts until the shorter one ends,
and then the longer one alone. At the rated input a beat of c clk_core cycles
lasts 4Nc/106.25 samples, so the intervals of that section give the samples
a beat below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Beat (samples)
     - N = 4
     - N = 6
     - N = 8
     - N = 12
   * - pair, both bursts (48/N cycles)
     - 1.81
     - 1.81
     - 1.81
     - 1.81
   * - pair, longer burst after the shorter (24/N cycles)
     - 0.90
     - 0.90
     - 0.90
     - 0.90
   * - burst alone
     - 0.45
     - 0.50
     - 0.67
     - 0.60

Each rate is below two samples a beat, so the first window is the oldest read
of an entry.

13.1 Own terms
-------------------------------------------------------------------------------

With the solve and the filter free, the age of an entry's first window is the
sum below, taken at its largest. The later burst of a pair can start up to
1,023 samples after the earlier one and still overlap it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Samples
   * - pair offset
     - 1,023
   * - later burst's unique word
     - 128
   * - solve latency at its budget, 19,125/N cycles (360 symbol periods)
     - 720
   * - window ahead of the earlier burst's start
     - 4
   * - total
     - 1,875

The decision comes 896 samples after the earlier start, so it sets no more than
896 + 720 + 4 = 1,620 samples. The total leaves 2,032 - 1,875 = 157 samples.
The specification's figure for the stall on sym_ready that loses nothing is 78
symbol periods (156 samples). At the rated input this is 39/N us or 4,143/N
clk_core cycles (9.75 us and 1,035 cycles at N = 4). This holds where the
solve meets its budget, at N = 4, 6 and 8, and section 13.2 gives N = 12.
The interface specification, section 4.5, states the stall rule at the port.
At N = 4 the solve of the RTL is shorter than its budget, and the pair offset
by 1,023 samples is read at 1,612 samples (section 13.2). In the top-level
testbench on the RTL of commit 81a25dc that pair was sent whole with
sym_ready low for 2,900 clk_core cycles and cut with 2,920. The testbench's
case review_tables holds sym_ready low behind it for the figure's 1,035
cycles and for three times as long (commit 912f2cb).

13.2 Waits behind the entry ahead
-------------------------------------------------------------------------------

Entries leave in decision order, so an entry also waits for the solve and the
filter of the entries decided before it. By the order of the pair queue
(section 9), every burst decided after an entry starts no earlier than that
entry's later burst, and no earlier than the end of its burst of the same
polarization.

A plan at the rated burst rate starts the bursts of each polarization at least
1,024 samples apart, which is at most one burst a polarization in the time of
a 512-symbol burst, the rate that the sustained throughput of section 12
assumes. For such a plan the own terms bound every wait, for the reasons
below, where S is an entry's solve latency in samples, 720 at the budget.

* Behind a pair, every later burst starts at least 1,024 samples after the
  pair's earlier burst, because the pair holds a burst of its polarization
  that starts no later than it. The pair's solve is committed by its earlier
  start plus 1,023 + 128 + S samples, so the entry behind waits for it until
  its own start plus 127 + S at the latest, and its age is at most
  131 + 2S samples. This is below the own terms of 1,155 + S while S is below
  1,024 samples. The pair takes the filter for at most 512 beats of both
  bursts, 24,576/N clk_core cycles or 925 samples at every N, so the entry
  behind is read younger than the pair was.
* Behind a burst alone, the entry behind starts at least 65 samples later. A
  burst of the same polarization starts at least 1,024 samples later, and a
  burst of the other polarization that does not overlap the alone burst starts
  after its end, at least 128 samples later. A burst of the other polarization
  that overlaps it was undecided at its decision, so the alone burst had a
  candidate c, which starts no later than that burst, and was left alone
  because a burst r of its own polarization overlaps c by more samples. With d
  the distance from the alone burst's start to c's start, r starts at least
  1,024 samples after the alone burst and overlaps c by at most d samples,
  while the alone burst, at least 128 samples long, overlaps c by at least
  128 - d samples, so d is at least 65. The entry behind waits at most for the
  alone burst's decision and solve, which take at most 70 clk_core cycles
  more than the alone solve of section 12.2 (the decision's 49 cycles and the
  hand-over to the solve). Its age is therefore at most 896 - 65 + 4 = 835
  samples plus the alone burst's decision and solve plus S, within the own
  terms while the alone burst's decision and solve take at most 320
  samples. They take 158, 191 and 243 samples at N = 4, 6 and 8. Its filter
  waits at most for the 512 beats of the alone burst, 344 samples at N = 8
  and fewer at the other N.

The table below gives the own terms with the solve latency of the RTL (section
12.2, the cycle model's figure and 6 cycles), against the ages measured in the
top-level testbench on the RTL of commit 5a808b0 with LANES set to each N, at
the rated input with sym_ready high. The first plan is a pair of two
512-symbol bursts offset by 1,023 samples. The second is the pair of the plan
H of 64 symbols at s, V of 512 at s + 65 and H of 512 at s + 1,024, which
waits behind the burst alone at s, with its own terms at 959 + 128 + S + 4
samples.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Samples
     - N = 4
     - N = 6
     - N = 8
     - N = 12
   * - solve of an odd-offset pair
     - 457
     - 541
     - 683
     - 1,025
   * - own terms, 1,023 + 128 + solve + 4
     - 1,612
     - 1,696
     - 1,838
     - 2,180
   * - measured age, offset 1,023
     - 1,612
     - 1,696
     - 1,837
     - overtaken
   * - own terms behind a burst alone, 959 + 128 + solve + 4
     - 1,548
     - 1,632
     - 1,774
     - 2,116
   * - measured age behind a burst alone
     - 1,549
     - 1,632
     - 1,779
     - overtaken

At N = 4 and 6 the pair behind the burst alone is read within one sample of
its own terms, because its later unique word is captured after the alone
burst's decision and solve. At N = 8 it is read 5 samples after them. At
N = 12 the earlier burst of each plan's pair is overtaken before it is read
and dropped, and the later burst is sent.

At the rated input of N = 8 the own terms of the worst case pair are 1,838
samples, which leaves 194 samples, more than the 156 of the stall of 78
symbol periods.

The late margin of section 9 is measured with a burst alone of 512 symbols
whose descriptor is taken with the write index at its start plus 1,792
samples, the latest that is queued, and the solve free. The table below gives
the age at which its first window is read, in the top-level testbench on the
RTL of commit 5a808b0. The margin holds where that age is within 2,032
samples.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Samples
     - N = 4
     - N = 6
     - N = 8
     - N = 12
   * - late descriptor, age at the rated input
     - 1,945
     - 1,974
     - 2,022
     - overtaken

At N = 12 the solve misses its budget (section 12.2), and at its rated input
the worst case pair is overtaken with sym_ready always high. Below the rated
input the solve's cycles span fewer samples. The odd-offset solve meets 360
symbol periods up to an input of 360 x 106.25 / 2,269 = 16.8 Msym/s per
polarization at N = 12. Up to this input the own terms stay within 1,875
samples, the alone burst's decision and solve take about 255 samples, and the
stall figure of 78 symbol periods holds. The late margin holds up to
16.7 Msym/s. The table below gives the ages measured at N = 12 at two inputs
below the rated one, on the RTL of commit 5a808b0.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Samples at N = 12
     - 16.7 Msym/s
     - 16.8 Msym/s
   * - measured age, offset 1,023
     - 1,867
     - 1,871
   * - measured age behind a burst alone
     - 1,810
     - 1,815
   * - late descriptor, age
     - 2,031
     - 2,033, overtaken

13.3 Denser plans
-------------------------------------------------------------------------------

When the bursts of a polarization start closer than 1,024 samples, a burst can
start inside a pair decided before it, after the end of the pair's burst of
its own polarization when that burst is the shorter one. It then waits while
the filter sends the rest of the longer burst. The longest such wait follows a
pair of a 512-symbol burst at s and a 64-symbol burst of the other
polarization at s + 1, an odd offset decided at s + 896, with the next burst
of the short burst's polarization at s + 129. Its first window is read after
the pair's decision, the odd-offset solve, 64 beats of both bursts and 448
beats of one, so its age is 896 + solve + filter - 129 + 4 samples plus the
decision's own cycles. The table below gives the ages measured in the
top-level testbench on the RTL of commit 5a808b0, with LANES set to each N, at
the rated input with sym_ready high.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Samples
     - N = 4
     - N = 6
     - N = 8
     - N = 12
   * - measured age of the pair
     - 1,366
     - 1,455
     - 1,601
     - 1,952
   * - measured age of the next burst
     - 1,760
     - 1,850
     - 1,997
     - overtaken

At N = 4, 6 and 8 one such wait fits the ring, with 272, 182 and 35 samples
left. At N = 12 the next burst is overtaken before it is read, so such a plan
loses a burst with sym_ready always high. When the entry ahead was itself
delayed by the solve or the filter of an entry before it, the waits add up.

Entries that follow one another faster than the solve takes them lose bursts.
At N = 4 fourteen pairs of an H burst of 64 symbols at s and a V burst of 64
symbols at s + 1, an odd offset solved in 457 samples, spaced 459 samples
apart, were sent whole, each read 1 or 2 samples older than the one before.
Spaced 400 samples apart, each was read about 60 samples older than the one
before, and the last two were dropped before their first beat (top-level
testbench, RTL of commit 81a25dc).

A pair of a long and a short burst can also take the filter longer than its
solve. Such a pair takes the filter for 521 samples at every N (64 beats at
48/N cycles and 448 at 24/N), against an odd-offset solve of 457 samples at
N = 4. Take a chain of such pairs, each of a 512-symbol burst, on V and H in
turn, and a 64-symbol burst of the other polarization that starts 1,024
samples after that polarization's previous 512-symbol burst (the first at
s + 1). The chain's short burst ends 1,152 samples after its polarization's
previous 512-symbol burst and must end before that polarization's next one,
which starts two pairs later, so the pairs lie at least 576 samples apart and
the filter keeps up. Twelve such pairs 577 samples apart were all sent whole
at N = 4 and 6, each read at 1,369 and 1,462 samples from the second pair on.
At N = 8 and 12 the odd-offset solve is longer than the spacing. At N = 8
each pair was read about 121 samples older than the one before and the fifth
was overtaken, and at N = 12 the second was overtaken (top-level testbench,
RTL of commit 5a808b0). No stall margin is specified for plans denser than
the rated burst rate, and a burst overtaken in them is treated as any other
overrun below.

13.4 Overrun
-------------------------------------------------------------------------------

The capture write index is compared in every cycle with the oldest index that
each queued or running burst needs. A burst that is overtaken before it starts
is dropped, and a burst overtaken while it is sent ends early with a last beat
and the drop flag. Both are counted in CNT_OVERRUN. Every symbol sent before
the cut was computed from intact samples. Each burst of a pair is judged on
its own. A burst starts when the filter issues the first step that computes
its symbol, and that symbol is then sent, so a burst overtaken before it
starts sends nothing while the other burst of its pair can still be sent.

No overrun is judged in the clk_core cycle in which the time base is lost,
because the frame mark that loses it can, in the same edge, restart the other
stream's write index at 0 as the first mark of a new time base (section 8),
and the correlator's compare would then find its request overtaken. The
filter's compares are signed and registered and the pair queue's check is held
off by the flush, so no check sees a restarted index before the loss has cut
or flushed its bursts. A burst cut or abandoned at a loss is therefore not
counted in CNT_OVERRUN.

14 Timing budgets
===============================================================================

Every path, scan flops, clock gates, OCV and uncertainty included, must reach
placed slack within 5% of the clk_core period before the RTL is taken further.
The budgets below are those that the design depends on. Figures that rest on
the memory's typical-only timing model are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget at ss, 1.60 V, 100 C
   * - SRAM dout to its register
     - Half a period (4.71 ns) less the macro's output delay after the falling
       edge (0.58 ns, the typical 0.53 ns derated 10%), uncertainty, skew, OCV
       and setup leaves about 2.6 ns (estimate). The dout pin's 27.6 fF limit
       bounds the wire, so the register is placed within 100 um of its pin.
   * - Regional gate enable
     - Launched at the late flop clock (3.5 to 4.0 ns) and captured at the
       gate's early clock pin (about 2 ns), which leaves about 6 ns for a
       direct wire. Nothing sits between the enable register and the gate.
   * - Solve lane accumulate
     - A 52-bit complex add in one cycle, fed by a registered product from a
       24 x 28-bit complex multiplier, three real multipliers pipelined over
       two stages.
   * - Clock-domain crossings
     - Bounded to 9.4 ns of data path with clock latency ignored. Hold is not
       checked on the crossings, whose receivers are synchronizers or
       handshakes. Every crossing ends on a register of the receiving clock,
       with no logic between. The APB request fields are taken into clk_core
       registers on the edge that passes the synchronized request toggle on,
       and are decoded from there, because a decode straight from the pclk
       registers misses setup at ss (runs/r76_doc_history.rst).
   * - Ports
     - The external delays of the interface specification, section 1, counted
       from the mean clock arrival at the block's registers.

The SRAM address and mask pins carry a 0.04 ns slew limit that no cell of the
library meets. They are listed as a macro pin exception with that reason.

Placed timing with ideal clocks meets these budgets. Run 31 (commit 1ce5514,
ss corner, 5% OCV and the setup uncertainty) gives the clk_core worst setup
slack +0.197 ns with no failing path on any clock, and before any clock tree
a worst hold slack of +0.348 ns in the func mode and +0.081 ns in the shift
mode. On the global routes of run 31 the worst setup slack is -0.194 ns.

15 Floorplan and power
===============================================================================

15.1 Outline and utilization
-------------------------------------------------------------------------------

The outline is near-square and is sized by the floorplan script
(flow/floorplan.py) as the smallest square on which its estimate of standard
cells and taps stays within 55% of the placeable area at the start of
placement. The placeable area is the core less the macros, their 10 um halos
and the routing channels. The channels are hard placement blockages apart from
the strips that hold each memory's read data registers. The strips between
the outer memory rows and the core's west and east edges are routing channels
as well, hard-blocked like the others (section 15.2). The
soft blockages over the east strip keep out global placement only and count as
placeable. The outline may not exceed 7 mm2, a square of 2,645 um. The layout
figures below are from run 31 (commit 1ce5514) at N = 6, which placed the
netlist of run 20. Section 18 gives the utilization of the current layout at
N = 4.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Value
     - Run (commit)
   * - synthesized cells and registers
     - 91,071 and 18,610
     - run 20 (e883f63)
   * - outline
     - 2,585.2 um square, 6.68 mm2
     - run 31 (1ce5514)
   * - core inside the outline
     - 10 um from the west and east edges, 19.0 um from the south and
       17.5 um from the north edge
     - run 31 (1ce5514)
   * - cells and taps at the start of placement
     - 1.157 mm2
     - run 31 (1ce5514)
   * - placeable area
     - 2.133 mm2
     - run 31 (1ce5514)
   * - utilization over the placeable area
     - 54.2%
     - run 31 (1ce5514)
   * - twelve macros, 683.1 um x 416.5 um
     - 3.41 mm2
     - 
   * - global-route overflow, layer adjustments of the routing stage
     - 4,605
     - run 31 (1ce5514)

The 54.2% is the utilization as this plan defines it, with the outer strips
counted as channels.

With the layer adjustments of the routing stage (section 15.3) the global
route of run 31 lacks 4,605 tracks, 2,538 of them on met1, and three placer
seeds of the same flow give 3,319 to 7,377. About 1,200 lie where the east
column channel opens into the middle band, 730 where the west column channel
crosses the south row channel and 440 in the row channel between chol0 and
ls1, and the rest is spread over the solve. These overflows count against the
reduced capacities that steer the route off met1 and met2, and the detailed
router routes from such a global route with no violation (run 42 from 2,457),
so the routing stage maps the overflow and stops only on a router violation.

The outline is frozen at 2,585.2 um square, 6.683 mm2, with the RTL at
commit 020ecd9. A smaller outline at 55%, with the outer strips counted as
placeable, did not route its middle band (runs/r21_congestion.rst), so the
outline is kept at the one that routes.

About 50,000 of the planned cells are lane logic that scales with N. At N = 12
they add about 25,000 cells, some 0.28 mm2 of cells and 0.52 mm2 of placeable
area (estimate), so the cap bounds N to 8 or below unless the arrangement
changes.

15.2 Arrangement
-------------------------------------------------------------------------------

The floorplan has three horizontal bands, placed by flow/floorplan.py and
given below at the 2,585.2 um outline of run 31. The south band
holds two rows of three macros, with bank_h0 to bank_h3 in the two western
columns. The north band mirrors it with bank_v0 to bank_v3. The eastern column
holds the solve's tables. chol0 and chol1, which use both ports, take the inner
rows next to the middle band, and ls0 and ls1, which use one port, take the
outer rows, which halves the global-route overflow against a Cholesky bank in
an outer row (runs/r06_channels_repair.rst). Each macro is turned so that its busier port
faces the middle band. Pin faces are taken from the macro's LEF by query,
because every face carries pins (the read port's address bits 7 and 8 lie on
the south face).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Row
     - West column
     - Middle column
     - East column
   * - north outer
     - bank_v0
     - bank_v2
     - ls1
   * - north inner
     - bank_v1
     - bank_v3
     - chol0
   * - south inner
     - bank_h1
     - bank_h3
     - chol1
   * - south outer
     - bank_h0
     - bank_h2
     - ls0

The north band's macros keep their orientation (N) and the south band's are
flipped (FS), so that port 0 of every macro faces the middle band. The columns
start at 183.4 um, 966.5 um and 1,749.6 um from the die's west edge, which
leaves a west strip of 173.4 um for the capture and aligner and an east strip
of 142.5 um. Between the two western columns' inner rows the middle band runs
from 959.9 um to 1,626.7 um above the die's south edge, 666.8 um tall.

ls0 and ls1 use port 0 only, so their outer faces carry no pin in use, and
they sit flush with the core's south and north edges. The core's bottom and
top edges lie on cell rows where a memory placed flush with them has its top
edge on the 6.9 um grid. chol1 and chol0 follow them, next to the middle band,
so that under the solve the band runs from 918.5 um to 1,668.1 um, 749.6 um
tall. The middle band and the strips west and east of the macro columns carry
the datapath from west to east. The strips beside the outer rows are routing
channels (section 15.1). The east strip beside the inner rows, between
chol1's or chol0's halo and the core edge, is a soft blockage, so global
placement keeps the solve's logic out of it and it carries the routes between
the eastern row channels and the middle band. The spacings are below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Spacing
     - Width
   * - halo around each macro
     - 10 um
   * - core edge to the outer rows
     - 40 um, none for ls0 and ls1
   * - channel between the two rows of a band
     - 60 um
   * - channel between macro columns
     - 100 um
   * - read data strip past the halo, on each face with read data in use
     - 6 cell rows

The column channels are wider than the row channels because the global
route crowds the column channels and leaves the row channels lightly used
(runs/r06_channels_repair.rst). Global placement holds each read data
register in the strip beside its memory pin. The floorplan check finds the
farthest 20.7 um from its pin in run 31 (commit 1ce5514), within the 100 um of
section 14.

15.3 Layers and power grid
-------------------------------------------------------------------------------

Signals route on met1 to met4. Global routing holds back part of each layer's
capacity, the same in the global-route stage (flow/route_global.tcl) as in the
routing stage (flow/route.tcl), as the following table gives. met1 and met2 lose more to pin access and the
cells' own metal. The routing stage starts detailed routing only from a global
route without overflow, so congestion is judged at these capacities.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layer
     - Capacity held back
   * - met1
     - 45%
   * - met2
     - 35%
   * - met3
     - 10%
   * - met4
     - 10%

The power grid (flow/pdn.tcl) connects the supply VDD and the
ground VSS as below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Layer
     - Direction
     - Straps
   * - met1
     - horizontal
     - rails along the cell rows, 0.48 um
   * - met4
     - vertical
     - 1.60 um at a pitch of 27.14 um
   * - met5
     - horizontal
     - 3.20 um at a pitch of 27.20 um, extended to the die edge and across
       every macro, where they join the macro's met4 supply pins

The grid is fed at both ends of every met5 strap, on the west and east edges.
The flow writes those points as the sources of the static IR-drop analysis.
Static IR drop must stay within 3% per rail, counting 5 mW per SRAM (60 mW for
the twelve). Section 18 gives the drop of the current layout.

The technology LEF of the cell library limits the average current at a
junction temperature of 90 C. A cut layer's limit is given per via: 2.49 mA for
via4, 0.48 mA for via3 and via2, and 0.29 mA for via. Read as current per
square micron of cut, the via figure would allow 6.5 uA a cut, which no cell
meets, so every cut limit is taken per cut. A metal layer's limit is given per
um of width: 10.17 mA on met5, 6.8 mA on met4 and 2.8 mA on met1. Sign-off does
not judge current density. Its IR-drop analysis writes one current for each
via, whatever the via's cuts, and one for each strap segment.

The met5 straps are 3.20 um wide so that a met4-to-met5 connection holds two
via4 cuts, since a 1.60 um strap leaves room for one 0.8 um cut with its
enclosures. Two cuts stand at 8,939 of the 9,072 met4-to-met5 connections of
the floorplan. The other 133 lie where a met5 strap covers only the end of a
met4 strap or memory pin. The limit is stated at 90 C while the slow corner is
100 C, for which the LEF gives no figure, so the second cut leaves margin
for the hotter corner. The integration datasheet, section 6,
gives the worst connection of the current layout.

16 Clock structure
===============================================================================

clk_core enters at the north edge and runs down a planned trunk of four
clkinv_16 through the channel between the north macro columns to the middle
of the core. There the four regional gates (sdlclkp_4) and the always-on
branch's clkbuf_16 stand side by side, each gate with its enable register
beside it, so the enable net is a few microns long. Below each of them a
tree of matched levels carries the edge to the leaf drivers: the local
gates, copied to groups of at most eight registers within 100 um, and
clkbuf_8 leaf buffers for up to twelve sinks within 100 um. The SRAM clock
pins hang on their region's leaf buffers.

The clock stage (flow/cts.tcl, with CLOCK_TREE set to matched) builds the
trunk and the trees, plans the levels with flow/clock_plan.py, and sizes
and balances them on its estimate of the placed wires (sections 16.1 to
16.3). The ECO and finish stages act on the routed tree as section 16.3
gives, and the closure stage balances it on sign-off's parasitics (section
16.4). The acceptance report (flow/acceptance.tcl, scripts/acceptance.py)
measures the targets on the signed-off database.

The following table gives the targets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Value
     - Corner
   * - insertion delay at every flop and clocked SRAM pin
     - 3.5 to 4.0 ns
     - ss, ff reported
   * - skew, gates included
     - 0.6 ns
     - ss and ff
   * - flops behind a clock gate
     - at least 85% of clk_core flops
     - netlist
   * - enable slack at each regional gate
     - not negative
     - ss and ff, both modes
   * - region clocks after its wake rises
     - within two edges
     - testbench assertion

The insertion window is a slow-corner figure. It matches the channelizer and
tracking neighbours, whose trees of about 4 ns are quoted at that corner. The
tree cells are 2.7 to 3.3 times faster at ff (run 69, section 16.1), so no
tree can sit inside one window at both corners, and the ff insertion delay
is reported beside the ss figure. The skew limit holds at both corners, and
the ff skew is not the binding figure. The tied clk1 pins of ls0 and ls1
carry no clock and are left out of the insertion target, and the clock
report counts the 22 clocked SRAM pins only.

In the shift mode one test clock drives the clk_core, clk_smp and pclk
trees. The clk_smp and pclk trees are built with clkbuf_8 and clkbuf_16
buffers at most 600 um apart, for 0.1 ns of skew of their own, and are
delayed at their roots to the balance target of clk_core (section 16.3), so
that the test clock reaches every port register within sign-off's 1.2 ns.
Their delay cells stand in the functional mode as well. The regional enable
registers stand in u_clocks and are clocked by the always-on tree.

16.1 Insertion budget
-------------------------------------------------------------------------------

The budget rests on sign-off's extraction of run 69 (commit f598787) at ss
and ff without the derates of the constraints, stage by stage from the north
pin. The trunk, the pin and the regional gates are built the same way
today. Every figure below is an arrival of the rising clock edge at the
stage's load pin.

.. list-table:: Common part of every clk_core path, run 69
   :header-rows: 1
   :widths: 34 18 12 18 18

   * - Stage
     - Cell
     - Route (um)
     - ss (ns)
     - ff (ns)
   * - north pin to the trunk's first inverter
     - port
     - 38
     - 0.158
     - 0.068
   * - trunk, top of the channel
     - clkinv_16
     - 589
     - 0.401
     - 0.154
   * - trunk, halfway down
     - clkinv_16
     - 499
     - 0.608
     - 0.242
   * - trunk, channel mouth
     - clkinv_16
     - 716
     - 0.869
     - 0.338
   * - split, to the regional gates
     - clkinv_16
     - 62
     - 1.020
     - 0.397
   * - regional gate output
     - sdlclkp_4
     - 32
     - 1.470
     - 0.547

The stages of run 69 give the following model, at ss on sign-off's
extraction:

* a clkinv_16 stage takes about 0.20 ns plus 0.18 ns per mm of route, with a
  slew of 0.15 to 0.30 ns up to 800 um; at ff 0.06 ns plus 0.08 ns per mm;
* every clkinv_16 on the driven net adds its input, 0.038 pF or the
  capacitance of 130 um of clock wire, about 0.03 ns at ss (a clkinv_8
  0.020 pF, a clkbuf_16 0.0075 pF);
* sdlclkp_4 takes 0.44 ns at ss and 0.15 ns at ff as a regional gate, and
  0.40 and 0.12 ns as a local gate with six registers; a clkbuf_8 leaf
  buffer 0.22 to 0.26 ns and 0.08 ns within 40 um, 0.38 and 0.13 ns at 90
  to 130 um;
* a clock wire's own RC is small: 0.5 x 0.157 ohm/um x 0.288 fF/um x L^2 is
  9 ps at 640 um, so the driver and the loads set a stage's delay.

The clock stage times on the placement estimate with the met3 and met4
capacitance scaled by 1.34, which brings the sinks' mean within 25 ps of
sign-off's extraction, with a spread of 52 ps (run 46). On that estimate the
leaf drivers' inputs read 0.05 to 0.2 ns early (median 0.115 ns, run 47),
and the budget below counts that offset.

The core spans 10 to 2,575 um in x and 19 to 2,568 um in y. The twelve
memories (683 x 417 um) stand in three columns, x 183 to 866, 966 to 1,650
and 1,750 to 2,433 um, with 100 um channels between them, and in two rows
south of the middle band (y 60 to 477 and 543 to 960 um in the west and
middle columns) and two north of it (1,627 to 2,043 and 2,110 to 2,526 um);
the east column's four stand at 19 to 436, 502 to 919, 1,668 to 2,085 and
2,151 to 2,568 um. Cells stand in the middle band (y 960 to 1,627 um), the
west strip (x 10 to 183 um, y 487 to 2,099 um and the die's corners), the
east strip (x 2,433 to 2,575 um, y 445 to 2,141 um), the strips between
the rows (67 um high), the strips by the north and south edges (42 and
41 um high, reaching the die's west corners beyond the west strip's hard
blockages) and the east column's gaps.

Route lengths follow the free corridors round the memories (met3 and met4
are closed over them), on a 10 um grid from the split at (1,289, 1,296 um):
the nearest sinks lie next to the split, the band's ends 1,270 to 1,280 um
away, the middle strips' clock pins 1,200 um, the outer rows' clock pins
1,690 um, the read-data strips by the die edge 1,830 to 1,880 um, the east
column's read registers 1,980 um and the read registers in the die's north
and south west corners 2,390 um, the farthest sinks. The die's other corners
lie up to 2,550 um away but hold no cell. The channels between the macro
columns are 900 um long on each side of the band, crossed by the middle
strips at their halves, and no cell can stand in them, so a level that
cannot span 450 um cannot leave the band.

16.2 Matched levels
-------------------------------------------------------------------------------

Every clk_core sink passes the trunk, its regional gate, the same number and
kinds of cells below it, and the same route length at each level within the
level's tolerance. The levels are set by the budget as follows.

* Length: the farthest sink lies 2,390 um from the split by the corridors,
  so the levels' lengths and the tap's reach add up to more than that
  (2,500 um), each level's children are placed at its length from their
  parent, and a sink near the split is reached by a path that goes out and
  comes back. Children are picked with 90% of the lower levels' reach on
  levels 1 to 3 and 95% on level 4, since the lower nodes must also find
  free rows.
* Wires: a node holds one inverter for each of its children, and each
  drives its own wire to its child, so every level's net is a single wire of
  the level's length, loaded at its end by the child's inverters.
* Long and short levels: three levels of 640 um carry the edge through the
  channels into the middle and edge strips and to the strips' ends; the
  levels of 320 and 160 um and the tap's 100 um spread it within free rows.
  The planner counts a leaf driver as reachable below a node only along
  paths that its lower levels can take.
* Number: five levels and the tap's inverter are six inverters, an even
  number, so the leaves see the rising edge. With the leaf that is seven
  stages below the gate.
* Cells: clkinv_16 on the long levels and at the 320 um level, clkinv_8 at
  the 160 um level and the tap, all sized to their load (section 16.3); the
  leaves are clkbuf_8 leaf buffers and sdlclkp_4 local gates.
* Routing rule: the default rule on every level. A rule of double width and
  spacing on met3 and met4 gains little here (the wire's own RC is 9 ps at
  640 um) and takes two more tracks along each net, which raises global
  routing's overflow in the middle band, where the displaced signal nets go.

The following table gives the levels.

.. list-table:: Levels of the matched tree (flow/cts.tcl, matched_levels)
   :header-rows: 1
   :widths: 10 16 14 14 22 12 12

   * - Level
     - Route from parent (um)
     - Tolerance (um)
     - Most children
     - Cell driving the level
     - ss (ns)
     - ff (ns)
   * - 1
     - 640
     - 50
     - 4
     - clkinv_16 or clkinv_8
     - 0.32 to 0.43
     - 0.11 to 0.15
   * - 2
     - 640
     - 50
     - 4
     - clkinv_16 or clkinv_8
     - 0.32 to 0.43
     - 0.11 to 0.15
   * - 3
     - 640
     - 50
     - 4
     - clkinv_16 or clkinv_8
     - 0.32 to 0.43
     - 0.11 to 0.15
   * - 4
     - 320
     - 25
     - 8
     - clkinv_16, 8 or 4
     - 0.26 to 0.50
     - 0.09 to 0.17
   * - 5
     - 160
     - 15
     - 10
     - clkinv_16, 8 or 4
     - 0.23 to 0.48
     - 0.08 to 0.16
   * - tap
     - within 100 of its leaf drivers, at most 12
     - 
     - 
     - clkinv_16, 8, 4 or 2
     - 0.15 to 0.30
     - 0.05 to 0.10
   * - leaf
     - within 100 of its sinks
     - 
     - 
     - sdlclkp_4; clkbuf_8
     - 0.22 to 0.45
     - 0.08 to 0.15

The delays of levels 4 and 5 include their children's inputs: a level-4
wire carries up to 10 level-5 inverters, and a level-5 wire one tap, or two
where a node holds both leaf kinds. With the common part at 1.47 ns, the six
inverters at 1.6 to 2.6 ns and the leaf at 0.22 to 0.45 ns, the sinks can
reach 3.3 to 4.5 ns at ss on the estimate. The sizing brings each sink
towards its tree's common figure, and the first level's delay cells bring
the trees together (section 16.3). A sink lands in the window at sign-off
if it lies at 3.45 to 3.80 ns on the estimate, with the offset of +0.05 to
+0.2 ns, so the tree's own spread on the estimate is budgeted as follows.

.. list-table:: Skew budget at ss
   :header-rows: 1
   :widths: 50 20

   * - Part
     - ns
   * - route length within plus or minus the levels' tolerances (50, 50,
       50, 25, 15 um)
     - 0.07
   * - children of the nodes on a path, after sizing
     - 0.08
   * - tap and leaf loads and kinds, after sizing
     - 0.08
   * - between trees after the first level's delay cells
     - 0.04
   * - routed repair and legalization
     - 0.08
   * - total on the estimate
     - 0.35
   * - estimate against extraction, spread
     - 0.15
   * - total at sign-off
     - 0.50

The budget allows 0.50 ns of spread at sign-off, the width of the window, so
the window holds only with every line of the budget met and the trees' mean
at the window's middle.

The clock pins' slew at tt (sign-off's 150 ps) is set by the leaves: at most
8 registers on a local gate and 12 sinks on a leaf buffer, within 100 um,
and the leaf drivers are not sized down (section 16.3).

The built tree departs from the uniform path in these ways. The planner
widens a level's tolerance by a factor of 1.5 at a time, up to four times,
where no place is free at its length, and the routes differ from the
planned lengths. A leaf driver that no child of a node can reach goes to
the nearest child and is reported as beyond reach. At the last level it
takes a tap of its own, or room on a tap, at the level's place nearest to
it, and the clock stage fails when a tap drives more than 12 leaf drivers.
The clkbuf_16 after a gate, the delay cells and the cells that the finish
and closure stages resize stand in some paths and not in others. Tree nodes
stand 80 um clear of the channels' mouths, where the scan, reset and signal
nets enter the rows.

16.3 Sizing and balance
-------------------------------------------------------------------------------

The clock stage sizes and balances the trees on its estimate of the placed
wires (section 16.1), in the following steps.

1. Gate load. A regional gate that drives more than one first-level inverter
   keeps the inverter of most sinks on its output and feeds the others
   through a clkbuf_16 (0.0075 pF against 0.038 pF), so every gate drives
   about one inverter's load.
2. Levels. A node's children load the wire that feeds it, so the inverters
   are sized to their load, level by level from level 5 up. Every inverter
   of a level is timed at each of its sizes (clkinv_16 and 8 on the long
   levels, clkinv_16, 8 and 4 on levels 4 and 5) and takes the size that
   brings its sinks' mean nearest to the 75th percentile of its region's
   means at full size. A smaller size is taken only if the slew at its loads
   stays within 0.33 ns at ss on the estimate and its latest sink comes no
   later than its region's latest at full size.
3. Taps. The taps are sized in the same way (clkinv_16, 8, 4 or 2) to the
   median of their tree, with their leaf drivers' slew within 0.40 ns. A
   local gate is about 0.16 ns slower than a clkbuf_8 leaf buffer at ss, so
   the two kinds stand on taps of their own at each node, and the tap sizing
   takes up the difference.
4. Leaves. The leaf drivers keep their size (clkbuf_8 and sdlclkp_4).
   Smaller leaves miss the 150 ps at the clock pins once the later repairs
   have spread their registers along the strips, and larger ones crowd the
   band.
5. Balance. The first-level branches of all five trees are brought to one
   target, the latest first-level branch of at least 500 sinks, which is
   not padded. A small branch to a far corner can come latest, and as the
   target it would take every other sink up with it. In up to 20 rounds,
   every branch more than 0.05 ns short of the target gets a delay cell
   ahead of its first-level inverter, sized (clkbuf_16, 8, 4 or 2) to bring
   the branch nearest the target. The least of these cells gives about
   0.15 ns, so a cell stays only if the branch ends nearer the target with
   it than without it. Otherwise the cell is taken out and the branch is
   left as it is.
6. Early leaves. A leaf driver whose sinks come more than 0.2 ns before its
   tree's mean gets a clkbuf_1 ahead of it, in up to two rounds.

The delay cells are legalized and held like the tree cells. No twin,
shortcut or second feed of a leaf driver stands in a matched tree. After the
stage's timing repair, a register that stands more than 100 um from its
leaf driver moves to the nearest leaf driver of its own kind with room
(12 sinks on a leaf buffer, 8 on a copy of its local gate), and tree cells
left without loads are removed.

The balance has no absolute aim. The trees' mean lands where the target
branch lies, and no step makes a tree earlier than that branch. The
window's middle, 3.75 ns at sign-off, lies at about 3.65 ns on the
estimate, so the trees are centred on the window only where the target
branch lies at or below that figure.

The always-on branch starts at a clkbuf_16 beside the split, in the place
of a regional gate. It clocks the regional enable registers, the reset and
crossing synchronizers and the other clk_core registers outside the
regions, the APB table-load registers among them. It is planned with the
same matched levels, sized in the same steps and brought to the common
target by its own first-level delay cells, so the enable registers clock
with the gated sinks. clk_smp and pclk are brought to the same target at
their roots with clkbuf_2 cells, for the shift mode.

The arrangement of the memories is kept: the budget fits it, since every
sink lies within the levels' reach along the corridors, and a new
arrangement would move the read-data registers and the channels that the
long levels use. A read-data register and its memory's clock pin are placed
within 100 um of each other and so usually share a tap or a node of the
fifth level.

After routing, the ECO stage (flow/eco.tcl) evens out the routed trees in up
to three rounds aimed at 0.4 ns of skew. The rounds are judged by skew and
slack alone, since rounds held to slew as well kept changes that put pins
over the limit. The cells of the clk_core trees are held against repair,
so these rounds leave them as they are. The finish stage then takes a tap or
level inverter smaller than clkinv_16 whose loads read over 0.45 ns at ss on
the routed wires to the next larger size.

16.4 Balance on sign-off's parasitics
-------------------------------------------------------------------------------

The clock stage balances on its estimate, whose error against sign-off's
extraction differs from branch to branch, and the routes spread the tree
further. The closure stage (flow/closure.tcl), between the finish stage and
the final views, therefore balances the routed clk_core tree once more. It
extracts the routed design at ss and ff with sign-off's extractor and the
kit's via resistances, times the functional and shift modes at both corners
on those parasitics, and traces the tree from the port as the acceptance
report does, with every register clock pin and both clock pins of each
clocked SRAM as sinks.

A leaf driver whose clock pins are over 0.23 ns at ss first takes the next
larger size of its kind until they are within it. Sign-off judges these
pins at tt against 150 ps, and their edges at tt are about 0.62 of those at
ss, so 0.23 ns at ss leaves about 7 ps in hand.

Each step takes the latest sink, or the earliest, and tries the cells on its
path from the leaf driver up: the next larger size for the latest sink, the
next smaller for the earliest. The trunk, the split and the regional gates
are left alone, and no cell is added or removed. A change is kept only if
every one of these holds:

* the extreme sink below the cell's parent moves inward, and no sink there
  passes the other end of the spread;
* the slew at the cell's loads stays within 0.40 ns at ss, 0.23 ns at a
  leaf driver's clock pins, or within its old figure where that was higher;
* setup of the functional mode at ss stays at 0.02 ns or more, and hold at
  ff in each mode at 0.03 ns or more, or at its old figure where that was
  lower.

A side whose extreme sink finds no such change ends, and the balance stops
when both sides have ended or after 300 steps. Arrivals carry the
constraints' derates, which scale every path of the tree alike. The stage
then repairs slew and setup on the same parasitics, and legalizes and
routes the changed cells.

16.5 Result
-------------------------------------------------------------------------------

The acceptance report measures the targets of this section on the signed-off
database, by region and at both corners. The figures of the current layout
are given in section 18.

17 Design for test
===============================================================================

Every flop is a scan flop. The flops are stitched into eight chains whose
lengths differ by at most one, ordered by placement after the first global
placement, between scan_in[7:0] and scan_out[7:0] on the south edge. A chain
that changes clock domain passes through a lockup latch
(``sky130_fd_sc_hd__dlxtn_1``). No chain ends on the first stage of a
synchronizer. Every clock gate, regional and local, is an ``sdlclkp`` cell with
its test enable on scan_en, so no gate stops a chain in shift mode. scan_mode
bypasses the reset synchronizers so that the resets are controlled from their
ports. Shift runs at 25 MHz, and the scan ports' 16 ns budget is 40% of the
shift period, left for the tester and the chip's scan routing. The flow
inserts and stitches the chains at placement, and the floorplan check
(scripts/check_floorplan.py) checks their lengths and lockup latches on the
placed design. The scan shift simulation (tests/scan) traces the chains of
the routed netlist from scan_out to scan_in and flushes a pattern through all
eight of them with the clock gates in place, in four states from an unknown
start and in two states from a random one. On run 42 each chain holds 2,331
cells and all eight pass. Its failing cases (a flop cut out of a chain, and a
regional gate without its test enable) fail as they must.

In the shift mode one test clock drives the clk_core, clk_smp and pclk
trees, so the paths between the functional domains are timed for hold
there, though the functional mode times them only against the 9.4 ns
data-path limit of the crossings. The flow repairs that hold on the placed
tree (flow/shift_hold.tcl): a delay cell goes in front of each APB request
capture register (wdata_q, word_q, write_q) below 0.25 ns of hold at ff and
of each synchronizer's first stage below 0.10 ns, and the other ends under
0.10 ns are padded to 0.20 ns. The finish stage repairs what the routes
leave at 0.05 ns (runs/r68_slew_classes.rst).

18 Status
===============================================================================

The RTL at N = 4 is that of release 1.3 (commit 967774e) with the repairs
of the faults found in it, the widened solve arithmetic, the solve's
shorter pivot chain, the filter's window reads at the step boundary and the
correlator's symbol register (sections 7.5, 9, 10, 12 and 13). The outline is frozen at 2,585.2 um square
and placement runs at a target density of 0.60. The following table gives
the state of each item, with the run or commit that measured it.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Item
     - State
     - Record
   * - RTL at full size, N = 4
     - current
     - 95,544 synthesized cells at high synthesis effort (run 79, commit
       a28f571)
   * - unit benches of every unit
     - pass
     - tests/unit; the solve bench at 2, 3, 4 and 6 lanes and the filter
       bench at N = 4, 6, 8 and 12 (commits b88f5d8 and c341b67)
   * - top-level bench, twelve runs at N = 4
     - pass
     - 17 of 17 items in run 79; pair_cycles 6,351.5, times N = 25,406
   * - top-level bench at N = 6, 8 and 12
     - pass
     - ``make bench-lanes`` at commit ce7dec0: solve latency to the first
       beat within 19,125/N at N = 6 and 8, and at N = 12 the figures of the
       RTL before the widened arithmetic (2,298, 1,384 and 761 cycles);
       pair cycles 4,236.6 at N = 6 and 3,179.7 at N = 8, the same at
       commit 1aa7de6
   * - coverage and mutants
     - pass
     - commit 1aa7de6: 99.5% of lines, 97.9% of branches, 27 of 30 mutants
       and 16 of 20 in control logic caught, as at commit 6e407d7
       (runs/m01_mutants.rst)
   * - floorplan and outline
     - frozen
     - 2,585.2 um square; utilization 55.5% at the start of placement in
       run 79 against 55%
   * - whole sign-off run at N = 4
     - made, not signed off
     - run 79 (commit a28f571): SIGNOFF FAIL, 27 checks passed; 52
       pins over the slew limit at ss and 2 at tt, listed in
       signoff/pending; setup +0.178 ns at ss, hold +0.092 ns at ff, clock
       pins 137.96 ps at tt; the slack and clocks items failed only on the
       run's stale pending rows, removed at commit 3af76d7
       (runs/r79_make_signoff.rst)
   * - acceptance report
     - fails
     - run 79: insertion 3.662 to 4.307 ns at ss (section 16.5), skew
       0.646 ns at ss and 0.280 ns at ff, utilization 55.5%; enable slack,
       direct enables and the gated share (98.7%) pass
   * - scan, four-state, views
     - pass
     - run 79: two chains of 2,405 cells and six of 2,404 shift in four
       and two states; four-state simulation; views' LEF, SDC and Liberty
       checks, each failing case failing
   * - last signed-off release
     - release 1.3
     - run 73, commit 967774e, N = 6, whose RTL has the faults repaired
       since (doc/releases.rst)
