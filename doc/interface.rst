.. -----------------------------------------------------------------------------
.. interface.rst : ports, registers and access rules of XPIC
.. -----------------------------------------------------------------------------

===============================================================================
XPIC interface specification
===============================================================================

The XPIC block takes the channelizer's H and V sample streams and one burst
descriptor stream per polarization on its west edge. It sends the cancelled
symbols of both polarizations to the tracking stage on its east edge, and it
is configured through an APB slave on its north edge. This document gives
everything that is seen at the ports and registers, and with the specification
(doc/spec.rst) it is the document that verification works from. N is the lane
count, 4 in this build (commit 57efbaf) and read back in VERSION.

1 Ports
===============================================================================

Every signal is active high unless its name ends in ``_n``. The budget column
gives the delay that the outside uses, counted from the mean clock arrival at
the block's registers. An input's budget is its input delay, an output's
budget is its output delay, and a ready signal takes its interface's budget in
the direction it flows. Every port is driven by ``sky130_fd_sc_hd__buf_4`` and
loaded with 20 fF in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 11 10 49

   * - Name
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Description
   * - clk_core
     - in
     - 1
     - 
     - 
     - core clock, 106.25 MHz, north edge
   * - clk_smp
     - in
     - 1
     - 
     - 
     - channelizer sample clock, 76.8 MHz, west edge
   * - pclk
     - in
     - 1
     - 
     - 
     - APB clock, 50 MHz, north edge
   * - rst_core_n
     - in
     - 1
     - async
     - 
     - reset of the clk_core logic and the registers
   * - rst_smp_n
     - in
     - 1
     - async
     - 
     - reset of the clk_smp logic
   * - rst_apb_n
     - in
     - 1
     - async
     - 
     - reset of the pclk side of the APB slave
   * - smp_h_data
     - in
     - 24
     - clk_smp
     - 5.9
     - H sample, I in bits 23:12 and Q in bits 11:0
   * - smp_h_valid
     - in
     - 1
     - clk_smp
     - 5.9
     - smp_h_data holds a sample
   * - smp_v_data
     - in
     - 24
     - clk_smp
     - 5.9
     - V sample, same format
   * - smp_v_valid
     - in
     - 1
     - clk_smp
     - 5.9
     - smp_v_data holds a sample
   * - smp_frame
     - in
     - 1
     - clk_smp
     - 5.9
     - the sample of each stream whose valid is high is the first of a frame
   * - desc_h_data
     - in
     - 64
     - clk_core
     - 3.8
     - H burst descriptor (section 3)
   * - desc_h_valid
     - in
     - 1
     - clk_core
     - 3.8
     - desc_h_data holds a descriptor
   * - desc_h_ready
     - out
     - 1
     - clk_core
     - 3.8
     - the block takes the descriptor at this edge
   * - desc_v_data, desc_v_valid, desc_v_ready
     - in, in, out
     - 64, 1, 1
     - clk_core
     - 3.8
     - the same for V
   * - sym_h_data
     - out
     - 32
     - clk_core
     - 4.7
     - H symbol, I in bits 31:16 and Q in bits 15:0
   * - sym_h_valid
     - out
     - 1
     - clk_core
     - 4.7
     - sym_h_data holds a symbol
   * - sym_h_last
     - out
     - 1
     - clk_core
     - 4.7
     - last symbol of the H burst
   * - sym_h_tag
     - out
     - 16
     - clk_core
     - 4.7
     - tag of the H burst (section 4.1)
   * - sym_v_data, sym_v_valid, sym_v_last, sym_v_tag
     - out
     - 32, 1, 1, 16
     - clk_core
     - 4.7
     - the same for V
   * - sym_ready
     - in
     - 1
     - clk_core
     - 4.7
     - tracking takes the beat at this edge, shared by both polarizations
   * - apb_addr
     - in
     - 12
     - pclk
     - 7.0
     - byte address, bits 1:0 ignored
   * - apb_sel
     - in
     - 1
     - pclk
     - 7.0
     - slave selected
   * - apb_enable
     - in
     - 1
     - pclk
     - 7.0
     - access phase
   * - apb_write
     - in
     - 1
     - pclk
     - 7.0
     - 1 for a write
   * - apb_wdata
     - in
     - 32
     - pclk
     - 7.0
     - write data
   * - apb_rdata
     - out
     - 32
     - pclk
     - 7.0
     - read data, valid while apb_ready is high in a read
   * - apb_ready
     - out
     - 1
     - pclk
     - 7.0
     - the access ends in this cycle
   * - apb_slverr
     - out
     - 1
     - pclk
     - 7.0
     - the access found the clk_core logic in reset
   * - scan_in
     - in
     - 8
     - test
     - 16 (shift)
     - scan chain inputs, south edge
   * - scan_out
     - out
     - 8
     - test
     - 16 (shift)
     - scan chain outputs, south edge
   * - scan_en
     - in
     - 1
     - test
     - 16 (shift)
     - shift enable, 0 in functional operation
   * - scan_mode
     - in
     - 1
     - test
     - 16 (shift)
     - test mode, bypasses the reset synchronizers, 0 in functional operation

2 Sample streams
===============================================================================

Each polarization delivers at most one sample a clk_smp cycle, qualified by its
valid, at two samples a symbol and at most 4N Msample/s (2N Msym/s), which is
16 Msample/s (8 Msym/s) at N = 4. There is no ready. The capture writes
samples only while CTRL.enable is 1. A sample that finds the block's sample
FIFO full is lost and counted in CNT_FIFO, and the time base is lost with it.
This does not happen while the clk_core logic runs at its rated clock.

smp_frame is read in every cycle in which either valid is high and marks the
sample of each stream whose valid is high. In a cycle in which both valids are
high it marks both samples. The channelizer must therefore present the first
samples of a frame on the two streams either in the same cycle or each in a
cycle in which the other stream's valid is low. The two marks of a frame
must lie within the pairing limit of the specification, section 8, which
follows FRAME_LEN and stays below half a frame, so that both streams count
from one frame's first sample. Marks further apart are taken as marks of two
frames, and the time base then starts at a later frame.
A mark whose distance from its stream's previous mark differs from a nonzero
FRAME_LEN loses the time base (specification, section 8).

The solve's precision is specified for input levels from -9 to -35 dBFS, taken
as the RMS magnitude of the complex samples of both streams against 2,048 LSB,
with NOISE stating the noise power together with the samples' quantization
noise. Within this range the precision study loses at most 0.5 dB of SINR
against float64 MMSE taps from the same channel estimate (specification,
section 7.5, which gives the study's loss at each level). Outside it the
precision is not specified.

3 Descriptors
===============================================================================

3.1 Format
-------------------------------------------------------------------------------

A descriptor announces one burst. Its 64 bits on desc_h_data or desc_v_data
are laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - start
     - sample index of the burst's first sample (first UW symbol), counted
       from the frame mark of its frame. Symbol k lies at start + 2k. A start
       of FRAME_LEN or more is added to the frame's base as it stands, so it
       names a sample of a later frame.
   * - 25:24
     - frame
     - low two bits of the frame number, counted by the block from the first
       frame after the time base was set
   * - 27:26
     - uw
     - UW pair index, 0 to 3, which selects the section of the LS table
   * - 37:28
     - length
     - burst length in symbols, 64 to 512
   * - 51:38
     - id
     - burst identifier, copied into the output tag
   * - 63:52
     - reserved
     - must be 0, ignored

The frame field names the current frame, the next one or the previous one,
relative to the block's frame count when the descriptor is taken. A distance of
two frames drops the descriptor and counts it in CNT_NOTIME. The conversion to
the block's continuous sample index is given in the specification, section 8.

3.2 Handshake and timing
-------------------------------------------------------------------------------

A descriptor is taken at a rising edge of clk_core at which its valid and
ready are both high. Once valid is raised, the data must hold and valid must
stay high until the descriptor is taken. The two polarizations are
independent, and both may be taken at the same edge. desc_*_ready is low
in the cases below and high otherwise.

* The aligner's store of eight descriptors of that polarization is full.
* The capture region is closed, or the clk_core logic is in reset.
* The cycle after a descriptor of either polarization is taken, and the two
  cycles after descriptors of both are taken at one edge.
* The fifth cycle after a descriptor is taken, or the sixth for the V
  descriptor of two taken at one edge, when its burst becomes the earliest
  undecided burst.
* The two cycles after the clk_core cycle in which the time base is lost.
* From the moment the H write index reaches the start plus 887 samples of the
  earliest undecided burst until that burst is decided, which takes a further
  34 to 49 clk_core cycles after its due time (specification, section 9).

A sample counts in the H write index from the sixth or seventh clk_core edge
after the clk_smp edge that presents it, that is 5 to 7 clk_core periods (47
to 66 ns) later. The seventh edge is reached when a synchronizer of the sample
FIFO resolves one edge late. This range is derived from the RTL of commit
e7058e8.

A descriptor must be taken at least 576 symbols (1,152 samples) before its
burst's first sample is written, that is while the H write index is at most
the burst's continuous start less 1,152. Descriptors may arrive in any order.

The lead counts from the edge at which the descriptor is taken, not from the
cycle in which its valid rises, so a source must present each descriptor early
enough to be taken with the lead although desc_*_ready is low in the cases
listed above. Before each decision ready is low for up to 9 samples and a further 34
to 49 clk_core cycles, and the decisions of bursts whose holds meet follow one
another. With H 512 symbols at 0, V 512 at 1,023 and H 512 at 2,045, for
example, the last descriptor presented at 893, with the bare lead, meets
desc_h_ready low from 887 and is taken after the first decision at 896. The
first H burst then pairs with V and the last goes alone, whereas taken by 886
it makes the first H burst go alone and the last pair with V. In a plan at the
rated burst rate the holds of at most two decisions meet, and together they
last up to 18 samples and 98 clk_core cycles, so at N = 4's rated input a descriptor
presented at least 1,200 samples (600 symbols) ahead of its start, to a store
with a free slot, is taken with the lead.

The length must lie from 64 to 512, and the block's behaviour for other
lengths is not specified. The first two symbols of a burst whose continuous
start is below 4 are not specified, because the filter's first window begins
4 samples before the start and so reads samples from before the time base.

Each burst is decided 448 symbols after its start (specification, section 9). A
descriptor taken when the H write index has reached its start plus 864 samples
is late. It is processed alone if the write index is at most its start plus
1,792 samples, and is otherwise dropped and counted in CNT_LATE. A descriptor
taken less than 576 symbols ahead but before its decision time is decided
against the descriptors received by then, so its pairing can differ from the
one it would get with the full lead.

4 Symbol output
===============================================================================

4.1 Symbol word and tag
-------------------------------------------------------------------------------

sym_*_data holds the symbol with I in bits 31:16 and Q in bits 15:0, both
16-bit two's complement, scaled and rounded as in the reference model. The tag
is laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 15
     - drop
     - 1 on the last beat of a burst cut short by ring overrun or by a loss of
       the time base, 0 on every other beat
   * - 14
     - alone
     - 1 on every beat of a burst processed without a partner
   * - 13:0
     - id
     - the burst identifier from the descriptor

sym_*_data, sym_*_last and sym_*_tag are meaningful only while the matching
sym_*_valid is high.

4.2 Beat rule
-------------------------------------------------------------------------------

A beat is a clk_core cycle in which sym_ready is high and at least one of
sym_h_valid and sym_v_valid is high. Beat k of a pair carries symbol k of each
of its bursts that has one, and the valid of a burst without a symbol k is low.
The two bursts of a pair start in the same beat, even when their starts are
offset in time, and the shorter burst ends first. sym_*_last is
high on the last symbol of its burst. A burst processed alone raises its own
valid only. No beat carries symbols of two pairs, and pairs leave in the
aligner's decision order. Cycles without a beat may occur between any two
beats.

While sym_ready is low, the valids, data, lasts and tags of a presented beat
hold unchanged. A valid once raised stays high until its beat is taken, except
when the clk_core logic is reset.

Once the samples of a burst are captured, the filter gives its beats at the
mean intervals below, in clk_core cycles, with sym_ready high. The filter
unit bench measured them on the RTL of commit c341b67, except the interval of
a burst alone at N = 12, which a simulation of the filter gave on the RTL of
commit e7058e8. A pair's step takes 48/N cycles, and 24/N once one burst has
ended. Every interval is shorter than a symbol period of the rated input
(53.125/N cycles), so at the input's pace the beats follow the input.

.. list-table::
   :header-rows: 1
   :widths: 48 13 13 13 13

   * - Beats of
     - N = 4
     - N = 6
     - N = 8
     - N = 12
   * - a pair while both bursts last
     - 12
     - 8
     - 6
     - 4
   * - the longer burst of a pair after the shorter has ended
     - 6
     - 4
     - 3
     - 2
   * - a burst alone
     - 3
     - 2.23
     - 2.23
     - 1.33

4.3 Beat order
-------------------------------------------------------------------------------

The beats of the usual cases are listed below. The first three cases are one
pair each, and each burst alone is a pair of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Case
     - Beats
     - sym_h_valid
     - sym_v_valid
     - Last and tag
   * - aligned pair, both 512 symbols
     - 0 to 511
     - 1
     - 1
     - both lasts in beat 511, alone = 0
   * - offset pair, H at 0 and V at 112 symbols, both 512
     - 0 to 511
     - 1
     - 1
     - both lasts in beat 511, alone = 0
   * - pair of H 512 and V 256 symbols
     - 0 to 255
     - 1
     - 1
     - sym_v_last in beat 255, alone = 0
   * - 
     - 256 to 511
     - 1
     - 0
     - sym_h_last in beat 511
   * - H burst alone, 300 symbols
     - 0 to 299
     - 1
     - 0
     - sym_h_last in beat 299, alone = 1
   * - V burst alone, 300 symbols
     - 0 to 299
     - 0
     - 1
     - sym_v_last in beat 299, alone = 1

4.4 Cut bursts
-------------------------------------------------------------------------------

A burst is cut when the capture is about to write over samples that it still
needs (ring overrun) or when the time base is lost. A cut burst that has not
sent a beat is dropped and sends nothing. A cut burst that has sent beats ends
with one more beat, which has sym_*_last high, the drop bit set and symbol
data 0. A beat being held when the cut is found is sent
unchanged first. Every earlier beat of a cut burst carries a correct symbol.
After the clk_core cycle in which the time base is lost (STATUS.time_valid
falls), a burst being sent gives at most 7 further beats before its drop beat,
or 11 at N = 12. They are the step under way, the filter's beat queue (4
beats, 8 at N = 12) and the two output registers. A frame mark at a wrong
distance loses the time base at the fifth or sixth clk_core edge after the
clk_smp edge that presents it, and beats sent before that edge come on top.
After an overrun the other burst of the pair goes on unless it is cut too,
while a loss of the time base cuts both. The two bursts of a pair are judged
apart, so a burst of a pair can be dropped before the pair's first beat while
the other is sent. The pair's beats then carry the other burst alone, with
the alone bit 0. Cuts and drops by overrun are counted
in CNT_OVERRUN. A burst cut or abandoned after it left the pair queue at a loss
of the time base is not counted, and the loss shows in STATUS.time_lost.

4.5 Longest stall
-------------------------------------------------------------------------------

sym_ready may be held low for any length of time. A burst plan loses nothing,
with sym_ready high or stalled within the figure below, when every descriptor
is taken with the lead of section 3.2 and the bursts of each polarization start
at least 1,024 samples apart (the rated burst rate, one 512-symbol burst of a
polarization at a time). The ring of 2,048 samples holds 1,024 symbols per
polarization, and a window is overtaken 16 samples before the capture reaches
it. In such a plan no first window is older than that of the worst case pair
(offset of 1,023 samples, solve at its full budget of 360 symbol periods),
1,875 samples when it is read (specification, section 13). The
specification's figure for the stall that loses nothing is therefore 78
symbol periods of the input. At the rated input this is 39/N us, or 4,143/N
clk_core cycles (9.75 us and 1,035 cycles at N = 4).

The figure bounds the total time that sym_ready is low between the moment a
pair could send its first beat and its last beat. A stall that delays a pair's
first beat counts against that pair too, so stalls during one pair that push
the next pair's start also count against the next pair. Within this figure no
symbol of such a plan is lost. A longer stall cuts the earlier burst of the
pair first, as in section 4.4, and can drop the bursts queued behind it.

A plan whose bursts of a polarization start closer than 1,024 samples apart can
lose bursts with sym_ready always high, and no stall margin is specified for
it. A burst can wait behind the rest of a longer burst decided before it, and
pairs and bursts alone can follow one another faster than the solve and the
filter take them.
The solve takes as long for short bursts as for 512-symbol bursts, at N = 4
3,037 clk_core cycles for an odd-offset pair, at most 1,739 for any other pair
and 977 for a burst alone (specification, sections 12.2 and 13.3). A burst
overtaken in such a plan is dropped, or cut if it has begun, as in section 4.4,
and is counted in CNT_OVERRUN.

At N = 12 the solve misses its budget (specification, section 12.2), and at
its rated input the worst case pair is overtaken with sym_ready always high.
The rule above and the figure of 78 symbol periods hold at the rated input of
N = 4, 6 and 8, and at N = 12 up to an input of 16.8 Msym/s per polarization
(specification, section 13.2).

5 APB access
===============================================================================

The slave follows the APB3 protocol, with wait states and error response. An
access starts with a setup cycle (apb_sel high, apb_enable low), continues with
access cycles (both high) and ends in the access cycle in which apb_ready is
high. apb_addr, apb_write and apb_wdata must hold from the setup cycle to the
end. apb_rdata and apb_slverr are valid in the cycle in which apb_ready is
high.

The registers live on the clk_core side, and every access, register or
window, crosses to clk_core and back by a handshake. Every access therefore
takes several pclk cycles, and the number varies with the phase of the clocks.
An LS_WINDOW access also raises the wake of the solve region and waits for it,
which adds two clk_core edges when the region was closed. Software must wait
for apb_ready and never rely on a fixed count. The APB unit bench
(tests/unit/apb) measured the counts below on the RTL of commit 059aab3, once
with the synchronizers as written and three times with a model whose first
stage settles late at random. Each run covers 93 register accesses and two to
five LS_WINDOW reads before its reset tests. The pclk count includes the setup
cycle. The clk_core count runs from the request toggle to the edge that
returns the acknowledge, and a register write takes effect on that edge.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Access
     - pclk cycles
     - clk_core edges
   * - register read or write
     - 7 to 9
     - 5 to 6
   * - LS_WINDOW read, solve region open
     - 8 to 10
     - 6 to 7
   * - any access while the clk_core logic is in reset
     - 2
     - none

apb_slverr is high only when the access finds the clk_core logic in reset. Such
an access has no effect and reads 0. The pclk side learns of the core reset
through a two-stage synchronizer, so apb_slverr also answers an access that
starts in the first two or three pclk cycles after the synchronized core reset
releases. The specification's rule is that software waits 100 ns after
rst_core_n rises before its first access (section 8.3). An access to an
unmapped offset reads 0, a write to it or to a read-only register is ignored,
and neither gives an error. Bits not listed in section 6 read 0 and ignore
writes.

6 Registers
===============================================================================

6.1 Map
-------------------------------------------------------------------------------

The registers are 32-bit words at 12-bit byte offsets. Every register except
LS_WINDOW is reset by rst_core_n, and none is reset by rst_apb_n. The access
types are RO (read-only), RW (read-write), W1C (write 1 to clear) and W1S
(write 1 to start, reads back the state of what it started). The map is below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 16 44

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x58504943
     - block identifier
   * - 0x004
     - VERSION
     - RO
     - 0x00040100 at N = 4
     - lane count and version
   * - 0x008
     - CTRL
     - RW
     - 0x00000000
     - enable, swap, clear
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0x00000200
     - time base, tables, regions, resets
   * - 0x010
     - FRAME_LEN
     - RW
     - 0x00000000
     - [23:0] samples per frame, 0 or 5 to 16,777,215. 0 turns the frame
       check off, and 1 or 2 keeps the time base invalid (specification,
       section 8)
   * - 0x014
     - NOISE
     - RW
     - 0x00000000
     - [23:0] MMSE regularization, noise power per complex sample in units
       of 2^-6 LSB squared, the samples' quantization noise included, rounded
       to the nearest unit and 0xFFFFFF for 262,144 LSB squared or more
       (specification, section 7.5)
   * - 0x020
     - CNT_PAIRS
     - RO
     - 0
     - pairs solved with a partner
   * - 0x024
     - CNT_ALONE
     - RO
     - 0
     - bursts solved alone
   * - 0x028
     - CNT_LATE
     - RO
     - 0
     - descriptors dropped as late
   * - 0x02C
     - CNT_OVERRUN
     - RO
     - 0
     - bursts cut or dropped by ring overrun, queued, being solved or being
       sent, but not those cut or abandoned at a loss of the time base
       (section 4.4)
   * - 0x030
     - CNT_NOTIME
     - RO
     - 0
     - descriptors dropped without a time base or naming a frame two away
   * - 0x034
     - CNT_NOTABLE
     - RO
     - 0
     - bursts dropped for want of a valid LS table
   * - 0x038
     - CNT_FLUSH
     - RO
     - 0
     - queued descriptors and queued pairs flushed at a loss of the time base,
       one count per descriptor, so a queued pair counts two
   * - 0x03C
     - CNT_FIFO
     - RO
     - 0
     - samples lost to a full sample FIFO, both streams
   * - 0x800 to 0xFFC
     - LS_WINDOW
     - RW
     - none
     - word apb_addr[10:2] of the shadow LS table

Every counter holds its count in bits 15:0, saturates at 0xFFFF and reads 0 in
bits 31:16. The reset value of STATUS assumes rst_smp_n is released and every
region closed once the core reset ends. While the core reset is held, the
regional enables are 1, but no access can read them then.

6.2 Fields
-------------------------------------------------------------------------------

VERSION holds the lane count and the version of the register map, as below.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 23:16
     - lanes
     - RO
     - N
     - lane count of this build
   * - 15:0
     - version
     - RO
     - 0x0100
     - register map version 1.0

CTRL controls the block. A write sets every field at once, so a swap or a clear
requested while the block runs is written with enable at 1 (0x101 or 0x201).

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - enable
     - RW
     - 0
     - 1 runs the capture and the time base. Clearing it loses the time base.
   * - 8
     - swap
     - W1S
     - 0
     - writing 1 requests a swap of the LS tables, reads 1 while it is
       pending. Writing 0 has no effect.
   * - 9
     - clear
     - W1S
     - 0
     - writing 1 clears every counter, reads 0. Writing 0 has no effect.

STATUS reports the state of the block. Only bit 9 can be written.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - time_valid
     - RO
     - 0
     - the sample time base is valid
   * - 1
     - table_valid
     - RO
     - 0
     - the active LS table is valid
   * - 2
     - active_table
     - RO
     - 0
     - the active table is in ls0 (0) or ls1 (1)
   * - 3
     - swap_pending
     - RO
     - 0
     - a swap is requested and has not yet taken effect. It falls one
       clk_core cycle after active_table changes, so a read can show the
       new table with swap_pending still 1.
   * - 7:4
     - region_on
     - RO
     - 0
     - regional clock enables, bit 4 capture, 5 solve, 6 filter, 7 output
   * - 8
     - smp_in_reset
     - RO
     - port
     - the clk_smp logic is in reset
   * - 9
     - time_lost
     - W1C
     - 1
     - the time base was lost since this bit was last cleared. It resets to
       1 because a core reset loses the time base.

FRAME_LEN, NOISE and the counters take effect as follows.

* A write to FRAME_LEN takes effect at the next frame mark, whose distance is
  checked against the new value and whose pairing limit follows it, and for
  every descriptor taken after the write. Software changes it with
  CTRL.enable at 0, because a new length applied to a frame that still has
  the old one loses the time base.
* The solve takes NOISE, with the active LS table, when it accepts a pair from
  the pair queue, and regularizes every system of the pair with that copy. It
  accepts a pair a few clk_core cycles after its decision when it is idle,
  and otherwise once it has committed the taps of the entry ahead. A write to
  NOISE therefore applies to every pair accepted after the write, a pair
  decided before the write and still waiting in the pair queue included.
  Software that must know which value a pair uses writes NOISE only while no
  decided pair waits for the solve.
* A clear holds the counters at 0 for 8 clk_core cycles and wakes every
  region for that time. Events in those cycles are not counted.

7 LS table loading
===============================================================================

The LS tables and their layout are given in the specification, sections 7.4 to
7.6. Software reaches only the shadow table, word by word, through LS_WINDOW.
The tables keep their contents over every reset, but after rst_core_n both are
invalid and ls0 is active, so every burst is dropped and counted in
CNT_NOTABLE until a loaded table has been swapped in. A swap takes effect at
once when no pair is being solved, and otherwise when the pair in progress
ends. The bring-up after a core reset runs as follows.

1. Wait 100 ns after rst_core_n rises (section 8.3).
2. Write FRAME_LEN and NOISE.
3. Write the used sections of the shadow table through LS_WINDOW.
4. Write 0x100 to CTRL and read STATUS until swap_pending is 0 and table_valid
   is 1.
5. Write 0x001 to CTRL and read STATUS until time_valid is 1.

A table is changed in operation by writing the new table into the shadow
through LS_WINDOW, writing 0x101 to CTRL, and reading STATUS until
swap_pending is 0 before the next LS_WINDOW access. The new shadow after a
swap holds the older table, not a copy of the new one.

8 Resets at the ports
===============================================================================

8.1 Minimum lengths
-------------------------------------------------------------------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. It must be held low at least as long as given
below, which is sixteen periods of the slowest clock it reaches
(specification, section 5.1). The resets are held inactive in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Clocks reached
     - Minimum length (ns)
   * - rst_core_n
     - clk_core, pclk, clk_smp
     - 320
   * - rst_smp_n
     - clk_smp, clk_core
     - 210
   * - rst_apb_n
     - pclk, clk_core, clk_smp
     - 320

The resets may be applied in any order and together. No port accepts a
transfer while the logic behind it is in reset.

8.2 What each reset alone does at the ports
-------------------------------------------------------------------------------

A reset of one domain alone is seen at the ports as below. The other domains
keep running and resume at the next burst or APB access.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Seen at the ports
   * - rst_smp_n
     - Samples are ignored. STATUS.smp_in_reset is 1, also while every region
       is closed, STATUS.time_valid goes to 0 and STATUS.time_lost to 1 if
       the time base was valid. Queued descriptors are flushed and counted in
       CNT_FLUSH. A burst being sent ends as in section 4.4. Descriptors are
       still taken and are dropped and counted in CNT_NOTIME until both
       streams show a frame mark after the release. APB accesses work
       throughout.
   * - rst_core_n
     - desc_*_ready, sym_*_valid and every other clk_core output are low,
       the first two held low by the synchronized core reset itself. A burst
       being sent stops without a last beat. APB accesses end with
       apb_slverr. After the release every register holds its reset value,
       and the bring-up of section 7 is needed. Samples are ignored until the
       release and CTRL.enable is set again.
   * - rst_apb_n
     - apb_ready and apb_slverr are low, and an access in progress is
       abandoned. A write in flight when the reset is asserted lands exactly
       once or not at all, and never twice or in part. Registers,
       descriptors, samples and symbols are not affected.

8.3 First access after a reset
-------------------------------------------------------------------------------

The block's behaviour for a transfer in the first cycle after each reset ends
is given below. "Released" means that the reset port has risen.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Transfer in the first cycle after the release
   * - rst_apb_n
     - An APB access that starts at once waits with apb_ready low until the
       pclk side leaves reset at the third or fourth pclk edge, and then
       completes normally.
   * - rst_core_n
     - An APB access that starts within 100 ns of the release may end with
       apb_slverr and then has no effect. From 100 ns on, every access
       completes normally (three clk_core and three pclk periods, 88 ns,
       cover the synchronizers). In the APB unit bench an access started in
       the first pclk cycle after the synchronized core reset released ended
       with apb_slverr in 2 cycles. A descriptor presented at once is held with
       desc_*_ready low until the clk_core logic leaves reset and the capture
       region opens. It is then taken and, since CTRL.enable is 0, dropped
       and counted in CNT_NOTIME.
   * - rst_smp_n
     - The capture takes samples again 4 to 8 clk_smp cycles after the
       release, and ignores the samples before (specification, section 8).
       The same holds after CTRL.enable is set. A frame mark on an ignored
       sample is missed, and the time base then starts at the next frame
       whose marks are taken on both streams.

9 Requests that meet
===============================================================================

The outcome wherever two requests can meet on one address or resource is given
below. Where the order is free, either order is correct and verification must
accept both.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - LS_WINDOW access and the solve's reads of the active table
     - They never meet on one memory, since the shadow is always the other
       macro. The order between them is free, and the window access may wait
       a few cycles.
   * - LS_WINDOW access and a swap taking effect in the same clk_core cycle
     - The access is carried out first, on the table that was the shadow,
       which then becomes active.
   * - LS_WINDOW access while a swap is pending
     - The access reaches the table that is about to become active. Software
       must wait until swap_pending is 0.
   * - swap requested while a pair is being solved
     - The pair finishes on the old table, the swap takes effect when it
       ends, and the next pair uses the new table. STATUS.swap_pending
       falls one clk_core cycle after STATUS.active_table changes.
   * - swap requested while one is pending
     - The request joins the pending one and one swap takes place.
       STATUS.active_table changes one clk_core cycle before
       STATUS.swap_pending falls, and a request written in that cycle joins
       the swap that has just taken effect. A request written after it, when
       STATUS.swap_pending reads 0, asks for a new swap.
   * - descriptors on both polarizations at one edge
     - Both may be taken at the same edge, and H is then recorded first.
       Bursts are decided in start order, H first when starts are equal,
       then the lower id, then the lower slot of the store.
   * - two descriptors of one polarization with the same start and id
     - The one in the lower slot of the store is decided first and is the
       preferred candidate. A descriptor takes the lowest free slot, so the
       one taken first goes first unless a slot below its own was freed
       before the second was taken (specification, section 9).
   * - descriptor taken in the cycle in which a frame mark moves the frame
       count
     - The order is free. With FRAME_LEN equal to the frame length, both
       orders give the same continuous start.
   * - descriptor taken in the cycle in which the time base is lost
     - The descriptor is counted once, in CNT_FLUSH or CNT_NOTIME. Which of
       the two is free.
   * - descriptor taken in the cycle in which the time base becomes valid
     - The order is free. The descriptor is dropped and counted in
       CNT_NOTIME, or taken into the new time base.
   * - descriptor presented while a decision is due
     - desc_*_ready is low from 9 samples before the decision until it is
       made, so a descriptor is never taken in the cycle of a decision.
   * - FRAME_LEN or NOISE written during a pair
     - FRAME_LEN takes effect at the next frame mark and for descriptors taken
       after the write, NOISE for every pair that the solve accepts after the
       write (section 6.2).
   * - CTRL.enable cleared during a pair
     - The time base is lost at once, with the outcome of section 4.4 and the
       flush of every queued descriptor and pair.
   * - counter event and a read of that counter
     - The order is free. The read gives the value before or after the event.
   * - counter event and a clear
     - The event is not counted.
   * - STATUS.time_lost cleared in the cycle of a new loss
     - The bit stays 1.
   * - descriptor to a closed capture region
     - The valid wakes the region. desc_*_ready is low at the first clk_core
       edge after the valid rises, and the descriptor is taken at the second
       edge at the earliest.
   * - LS_WINDOW access to a closed solve region
     - The access wakes the region and waits with apb_ready low until the
       region has served it.
   * - register access with every region closed
     - The registers are always clocked, so the access wakes no region.
   * - sym_ready held low beyond the figure of section 4.5
     - The earlier burst of the pair is cut as in section 4.4 and counted in
       CNT_OVERRUN. Queued bursts whose samples are overwritten are dropped
       and counted there too.
