.. -----------------------------------------------------------------------------
.. r63_clock_stage_repair.rst : cause of the loss after release 1.0
.. -----------------------------------------------------------------------------

Run 63: the clock stage's limit repair and the read-data strips
===============================================================

Run 62 (make signoff at commit f6762d0) ended worse than release 1.0 (run 56
at commit 950e09c) in every timing and electrical class. Its clock stage
buffered about 10,000 nets where run 56's buffered 867, and global routing
needed 10.87 m of wire against 9.36 m. Run 63 finds the cause by builds that
change one input at a time, and fixes it in the floorplan (commit ff4d743).

Every build below ran at four threads a stage, side by side on one machine,
from synthesis (or a copied netlist) to the end of global routing. The slack
is the flow's own at ss: at the end of the clock stage on placement
estimates, and after global routing on its estimates.

1. Controlled builds
--------------------

The following table gives the builds. A reproduces run 56 exactly (same
netlist, byte for byte, and the same clock-stage and routing figures). B
and C each change one input of A.

.. table:: Builds of run 63

   =====  ========  ====================  ========  ========  ========  ==========  ==========
   Build  Netlist   Flow                  Repaired  Wire m    Overflow  WNS clock   WNS routed
                                          nets                          stage ns    ns
   =====  ========  ====================  ========  ========  ========  ==========  ==========
   A      950e09c   950e09c               867       9.357     4,672     +0.054      -0.547
   B      950e09c   6f2af2e               7,233     9.923     12,157    -1.640      -2.120
   C      0874017   950e09c               10,567    10.594    27,823    -0.568      -3.532
   62     f6762d0   f6762d0 (= 6f2af2e)   10,013    10.867    37,085    -0.480      -1.833
   S1     950e09c   6f2af2e, strips 60%   498       9.684     5,288     -0.027      -0.494
   S2     0874017   6f2af2e, strips 60%   10,858    12.654    106,834   -6.729      -10.518
   S3     f6762d0   6f2af2e, strips 60%   11,617    11.043    42,996    -3.418      -6.347
   F1     950e09c   ff4d743               836       9.877     7,429     +0.156      -0.581
   F2     0874017   ff4d743               824       9.977     7,266     0.000       -0.656
   F3     f6762d0   ff4d743               993       10.335    10,801    +0.099      -0.421
   M      81d6c8d   ff4d743               760       10.228    6,529     +0.142      -0.616
   R      d2c3771   d2c3771               775       9.746     3,042     +0.374      -0.143
   P      d2c3771,  d2c3771               853       10.037    8,989     +0.194      -1.078
          without                                                                   (-0.48)
          7b56edf
   =====  ========  ====================  ========  ========  ========  ==========  ==========

"Repaired nets" is the count of nets that the clock stage's limit repair
buffered. Both the flow change alone (B) and the netlist change alone (C)
bring the loss, so neither the APB change nor a flow script is its cause by
itself.

2. What the repair does
-----------------------

The state of each build just before the clock stage's limit repair was
saved and probed (scripts outside the repository, on the saved databases).

* The nets are the same before the repair. A and B share the netlist, and
  their slew spread at ss is alike (2,490 and 2,397 nets at 0.40 to
  0.45 ns, 244 and 242 over 0.5 ns), as is the estimated wire capacitance
  per micron of bounding box (0.1727 and 0.1726 fF/um).
* The repair moves the placement. In A it moved 2,094 existing cells, by
  35 mm in all; in B 72,733 cells by 994 mm, and in C 85,801 cells by
  1,916 mm, 7,827 of them over 50 um and up to 1.54 mm. With every cell
  held against sizing (dont_touch) the cells still moved, so the moves come
  from making room for the new buffers, not from the repair's own choices.
* The moves start in the read-data strips. Of the 985 cells that moved over
  300 um in the clock stage of run 62's netlist, 490 came from the strip
  between the north rows of the middle column (x 967 to 1650 um, y 2054 to
  2067 um, five rows), 232 from the strips of the east column's north rows
  and 229 from the strip at the north edge. They landed in the middle band,
  across the memories. That strip was 81% full in A, 85% in B, 92% in C and
  93% in run 62's netlist before the repair. Beside its 24 read registers it
  held the APB bus and request registers (27 of u_apb.u_regs in run 62's
  netlist against 7 in A, the request fields of commit 0874017), the core
  and APB reset trees of the flow after run 56, and scan_en repeaters.
* A strip is enclosed by memories and channels, so a buffer that finds no
  site in it pushes a cell out to the nearest rows with room, 500 to
  1,500 um away. The nets of that cell then need buffers in turn, and the
  repair ends by buffering nets that met their limits before (7,000 to
  11,000 nets in B, C and run 62).

Changes that did not touch the strips moved the count at random. The
following table gives the nets repaired from one saved state of B and of C.

.. table:: Repairs of one saved state

   ==================================================  ========  ========
   Change before the repair                            B         C
   ==================================================  ========  ========
   none                                                6,126     10,798
   ideal clocks                                        --        11,600
   every clock at 40 ns                                9,445     --
   estimates without the extraction rules              --        7,937
   tree cells of the scan and reset trees movable      934       --
   every fixed tree cell movable                       729       13,233
   delay cells of the clock tree movable               12,173    10,392
   crosstalk cures off                                 15,042    9,405
   scan controls held constant                         10,715    9,571
   only nets over 0.45 ns repaired                     336       2,354
   ==================================================  ========  ========

The placement of B with the clock stage of A repaired 8,818 nets, and the
placement of A with the clock stage of B 1,404: the placement carries the
cause, the clock stage script does not.

3. Fix
------

The read-data strips become soft blockages (commit ff4d743). Global
placement leaves them to the read registers, which are fixed there before
it, and the later repairs and legalizations may still use them. A first
attempt that capped the strips at 60% in global placement alone (S1 to S3)
left them 67 to 79% full after the placement stage's repair and did not
stop the spill; a cap that stays would have to hold through detailed
placement, which instead empties a partial blockage (87,122 cells moved in
a trial).

With the fix, the clock stage repairs 824 to 993 nets on all three
netlists (run 56: 867), and global routing needs 9.88 to 10.33 m of wire
(run 56: 9.36 m). The netlists of 950e09c and 0874017, which differ by the
APB change alone, end the clock stage 0.156 ns apart (+0.156 and 0.000 ns)
and global routing 0.075 ns apart (-0.581 and -0.656 ns). The clock stage
aims at 0.2 ns of setup margin, and the spread of 0.156 ns stays within it,
but it is more than the 0.1 ns aimed at between builds. The extra wire over run 56 (about
0.5 m on run 56's own netlist) comes with the flow after release 1.0 (reset
trees, scan leaf limit) and with the logic that the strips now keep out.

4. The last changes
-------------------

Build M is the netlist of commit 81d6c8d, the last RTL changes (the
capture pairing limit of design review IM-13 and the registered APB word
select), on the fixed flow. Two further causes of spread showed in it and
are fixed.

* Synthesis read every port path 3.9 ns short. The port budgets count from
  the registers' mean clock arrival, but synthesis gave the registers its
  own estimate of the tree and the ports none. It then took the clock as
  missed by 9.6% on the path from the core reset to sym_h_valid, and built
  the register paths for that reach (its worst register path -0.138 ns).
  With the planned tree's 3.9 ns given to it as clock latency (commit
  d2c3771), its estimate meets the clock with 0.02 ns to spare on a
  register path, with 93,167 cells against 93,739. The gating of the four
  port handshakes by the synchronized core reset ran through the whole
  reset tree to the ports; a register now gates them and opens them one
  clk_core edge after the release (commit 7b56edf). Build R has both.
* The flow's port budgets moved with the pin they count from. The
  constraints pick the register clock pin nearest the mean arrival when
  they are read, and each stage read them before its wires were estimated,
  so the pin was picked on arrivals without wire delay. In build P (R's
  flow on a netlist without the port register) the pin lay 1.67 ns after
  the mean on the global routes, and sym_ready to u_output.main_beat[45]
  read -1.078 ns; read again on the wires, it reads -0.48 ns (TNS -168.4
  against -24.0 ns). In R the pin happened to lie at the mean, and the
  figures did not change. Every stage now reads the constraints again once
  its wires are estimated (commit 10fc580).

Builds R and P, whose netlists differ by the port register alone, end the
clock stage at +0.374 and +0.194 ns, both over the stage's 0.2 ns aim or
near it, and global routing at -0.143 and -0.48 ns once the budgets are
read on the wires. That is 0.34 ns apart, more than the 0.1 ns aimed at between builds;
the worst ends of P are the aligner's dec1 registers, of R the aligner and
filter registers, so they are not the same paths moving.

5. Synthesis of the four commits
--------------------------------

The following table gives synthesis of the commits between the two
releases, run in this session with the project's synthesis script. The
flow's estimate is the one that synthesis reports for clk_core (the only
clock that its estimate report names by period); its latest path is the
one it names.

.. table:: Synthesis between the releases

   ========  ======  =========  =====  ============  =====================================
   Commit    Cells   Registers  Gates  clk_core est  Latest path of the estimate
   ========  ======  =========  =====  ============  =====================================
   950e09c   89,414  18,648     58     -0.17 ns      rst_core stage2_q to sym_v_valid
   0874017   90,005  18,691     121    -0.12 ns      u_solve pair_q to uw_written_q
   8085c09   91,106  18,691     58     -0.07 ns      rst_core stage2_q to sym_h_valid
   f6762d0   91,585  18,691     58     -0.69 ns      rst_core stage2_q to sym_h_valid
   ========  ======  =========  =====  ============  =====================================

The 43 registers of the APB change account for little of the growth. By
unit (gates counted with the registers that read them,
scripts/netlist_report.py), the 2,171 cells between 950e09c and f6762d0 are
spread over the aligner (+592), the solve's sequencer (+515) and
correlator (+413), the filter lanes (+370) and the rest. By family,
nand2 (+1,043), nand2b (+334), nor2 (+313), xnor2 (+259) and xor2 (+197)
grew, and o22ai (-356), full adders (-277) and a22o (-233) shrank; drive
strengths 2 to 6 of the inverters grew by 370 while drive 1 shrank by 178. Synthesis sizes each clock for its own aim,
so a small change moves cells in every unit. 0874017's netlist is the first
with the 63 further clock gates (the sample FIFOs' storage, 998 registers,
and the APB request registers); what in that change led synthesis to them
was not found. They were excluded at commit ba03980. f6762d0's estimate
counts the 5% derate and 0.25 ns of skew, so its clock is missed by
0.69 ns on the reset path to sym_h_valid where 8085c09's was missed by
0.07 ns without them. The messages and the estimate report are excerpted in
the tools folder (tools/excerpts/r63_synthesis.txt).

6. Not done
-----------

* The repaired nets were not sorted by the limit broken or by
  driver-to-load distance. The probes sorted them by unit and by the
  distance that their cells moved; the limit broken per net is not printed
  by the repair, so only its totals (slew 202 to 454 violations and
  capacitance 12 to 69 at the start of each repair) are known.
* The local density of the middle band was mapped (100 um and 20 um bins);
  it is alike in A, B and C (80 to 90% in its west half) and is not the
  cause. The APB input ports named by the repair's warnings lost their
  buffers to the spill: in C the buffer of apb_wdata[7] moved from beside
  its register at the north edge (1,324, 2,540 um) to the middle band
  (1,972, 1,646 um).
* The pockets at the mouth of the west column channel (4 rows, 80 um) were
  95 to 99% full in some builds; they are not blocked.
