.. -----------------------------------------------------------------------------
.. r21_congestion.rst : global-route congestion at 55% and the floorplan fixes
.. -----------------------------------------------------------------------------

Runs 21 to 31: global-route congestion at 55% utilization
=========================================================

Runs 21 to 30 ran the placement stages to global routing on the netlist of
run 20 (91,071 cells, N = 6), with the flow of commit 9f0e90e and the changes
named below in a copy of the flow. Run 31 is the flow of commit 1ce5514 from a
clean build folder. Timing is placed clk_core at ss with ideal clocks, as in
the earlier runs. Every overflow figure in this record is judged with the layer
capacities of the routing stage unless a figure says otherwise.

1. Reading the congestion of run 20
-----------------------------------

Run 21 repeated run 20 (overflow 17,400, WNS -0.079 ns, the same figures) and
judged its placement again with the routing stage's layer capacities (met1
0.45, met2 0.35, met3 and met4 0.10 held back), since that stage stops on any
overflow. The flat 0.2 of the global-route stage had hidden half the overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            465912        206806           44.39%             9 /  0 / 11188
   met2            497310        300601           60.45%             0 / 11 / 14342
   met3            527495        272012           51.57%             2 /  0 / 4375
   met4            484896        204807           42.24%             0 /  4 / 3081
   Total          1975613        984226           49.82%            11 / 15 / 32986

The overflow map (``flow/overflow_map.py``) and the density of cells per
20 um bin, with the units placed by their named registers, gave three findings.

- The overflow lies in the eastern third only: the east strip beside chol0 and
  chol1 (up to 1,550 tracks per 100 um bin) and the middle band under chol0,
  where the solve sits. The filter, packed to 80 to 90% in the west of the
  middle band, overflows little.
- The nets over the crowded gcells are the solve's own: buffered wires of its
  register windows and their multiplexers (``win_*_q``, ``h_*_q``,
  ``border_*_q``, ``l_*_q``), mostly 100 to 400 um long. The solve holds about
  41,000 of the cells, and in the hot spots it overflowed at 40 to 70% density.
- The strips beside the outer memory rows held cells on 1% of their area. They
  counted as placeable, so the 55% was measured over 0.2 mm2 that no cell used,
  while the area that cells used ran at about 74% after repair.

The east strip was 117 um wide and held solve logic whose long vertical wires
shared it with the routes from the eastern row channels (both ports of the
Cholesky tables, port 0 of the LS tables) to the middle band.

2. Trials
---------

The following table gives each trial against run 21. Runs marked with a second
or third seed are the same flow with another draw of the placer's seed.

.. table:: Trials at global route (routing stage's layer capacities)

   ===  ==========================================  =========  ==========  ===========  ========
   Run  Change                                      Side (um)  WNS (ns)    Overflow     Check
   ===  ==========================================  =========  ==========  ===========  ========
   21   none (run 20 again)                         2,530.0    -0.079      32,986       pass
   22   routability density cap 0.82                2,530.0    -0.079      32,986       pass
   23   outer strips as channels, to the core edge  2,585.2    +0.045      6,326        3 faults
   24   as 23, rows kept at the core edges          2,585.2    +0.160      8,410        pass
   24   second seed                                 2,585.2    +0.174      20,165       pass
   25   as 24, east strip 174 um, west 142 um       2,585.2    -0.919      9,235        pass
   26   as 24, east strip soft-blocked              2,585.2    +0.085      5,505        pass
   26   second, third seed                          2,585.2    -0.214,     10,460,      pass
                                                               -0.650      10,830
   27   as 26, routes judged early, aim 0.9         2,585.2    -16.303     77,759       pass
   27   second seed                                 2,585.2    -10.193     82,692       pass
   28   as 26, one site of room on solve cells      2,585.2    -2.599      10,645       pass
   28   as 26, two sites of room on solve cells     2,585.2    -4.458      5,013        pass
   29   as 26, eastern outer memories flush         2,585.2    +0.197      4,605        pass
   29   second, third seed                          2,585.2    +0.175,     7,377,       pass
                                                               +0.170      3,319
   30   as 29, soft blockages at the column mouths  2,585.2    -4.750      2,642        pass
   30   second seed                                 2,585.2    -0.554      6,455        pass
   ===  ==========================================  =========  ==========  ===========  ========

Run 22 changed nothing, as the same cap did in run 19. Run 23 failed the
floorplan check because the check takes the core from the rows, and with the
corner strips blocked the top row ended 23.7 um from the memories; run 24
keeps the corners placeable. The seeds of runs 24 and 26 show the spread that
the earlier records met: the same flow gives 8,410 or 20,165. Run 25 put
more solve logic into the wider east strip and overflowed more. Run 27 looked
at routes from a placement overflow of 0.5 and aimed at 90% of capacity; slack
weights then drove the placement apart as in run 19 (wire estimate 7.1 m). The
room given to the solve's cells (its named cells and the logic that feeds only
them) in run 28 spread its lanes and broke their timing. Soft blockages over
the middle band in front of the column channels (run 30) cleared most of the
overflow there but left a solve lane 4.75 ns short in one seed.

3. Fix
------

Run 29 keeps three changes beside the routing stage's capacities, each aimed at
one finding:

- The strips beside the outer memory rows are channels, as hard placement
  blockages. The outline that gives 55% over the area left grows from 2,530 to
  2,585.2 um (6.40 to 6.68 mm2). Measured as in runs 13 to 20 this outline
  would be 48.4%, so part of the gain is area. The check's figure is 54.2%.
- The LS tables in the outer rows of the eastern column use port 0 only, so
  their outer faces carry no pin in use. They go flush with the core edge, the
  core's bottom and top edges being moved onto rows where their top edges meet
  the 6.9 um grid. The Cholesky tables follow, and the middle band under and
  over the solve is 749.6 um tall against 666.8 um in the west.
- The east strip beside the inner rows is a soft blockage, so global placement
  keeps the solve out of it and the strip carries the routes from the eastern
  row channels.

Run 31 ran the committed flow from an empty build folder, on the synthesized
netlist of the earlier runs, and gave run 29's figures again.

.. table:: Run 20 against run 31

   ============================================  ============  ============
   Figure                                        Runs 20, 21   Run 31
   ============================================  ============  ============
   Outline (um)                                  2,530.0       2,585.2
   Utilization at the start of placement         55.4%         54.2%
   Overflow, flat 0.2 capacity                   17,400        139
   Overflow, routing stage's capacity            32,986        4,605
   Share of the die over capacity                7.3%          0.9%
   clk_core WNS, placed (ns)                     -0.079        +0.197
   clk_core WNS on global routes (ns)            -0.862        -0.194
   Hold WNS, placed (ns)                         +0.319        +0.348
   Floorplan check                               pass          pass
   ============================================  ============  ============

4. Left open
------------

Run 31 still overflows by 4,605 tracks, 2,538 of them on met1, and three seeds
gave 3,319 to 7,377. About 1,200 lie where the east column channel opens into
the middle band, 730 where the west column channel crosses the south row
channel, and 440 in the row channel between chol0 and ls1; the rest is spread
over the solve. The routing stage stops on any overflow, so detailed routing
was not run. Run 30's blockages at the channel mouths are the next step once
the solve lanes' placement holds together, which a bound on its slack weights
or a fence for each lane could give. The power straps' pitch on met4 was not
changed: met4 is the least used layer (36%). The set_max_transition of 0.5 ns
on the whole design adds about 15,000 buffers at placement. It was left as
the constraints give it.
