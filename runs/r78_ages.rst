.. -----------------------------------------------------------------------------
.. r78_ages.rst : window ages of the ring budget at every lane count
.. -----------------------------------------------------------------------------

Run 78: window ages of the ring budget at every lane count
==========================================================

Sections 9, 13.2 and 13.3 of the specification gave first-window ages
measured on the RTL of commit 44575ec at N = 6, 8 and 12, and of commit
81a25dc at N = 4. Both were before the faster solve at N = 6 to 12 (commit
5457664) and the filter's paired beat in 6 cycles (commit c341b67). Run 78
measured the same plans again on the RTL of commit 5a808b0, with the scripts
of commit a0bcfce. No layout or sign-off run was made.

1. Method
---------

tests/lanes/ages.py writes one case file a plan with the case generator's
classes, each plan alone after bring-up, at the rated input (4N Msample/s a
stream) unless ``--rate`` is given, with sym_ready high. The plans are the pair
offset by 1,023 samples, the pair behind a burst alone (H 64 symbols at s,
V 512 at s + 65, H 512 at s + 1,024), the long and short pair with the next
short burst (V 512 at s, H 64 at s + 1, H 64 at s + 129), twelve long and
short pairs 577 samples apart, and a burst alone of 512 symbols whose
descriptor is presented 1,792 to 1,795 samples after its start.
tests/lanes/ages_probe.sv is bound into every filter window and prints the
distance from the capture write index to the window's first read when that
read is granted, which is the age that the overrun check compares, or the
distance at which the window is found overtaken. It also prints the write
index at each descriptor take. The commands were::

  tests/lanes/ages.sh 4
  tests/lanes/ages.sh 6
  tests/lanes/ages.sh 8
  tests/lanes/ages.sh 12
  AGES_BUILD=build/ages168 tests/lanes/ages.sh 12 --rate 42 96
  AGES_BUILD=build/ages167 tests/lanes/ages.sh 12 --rate 334 768 --late 1792 1793 1794 1795

Each lane count builds in about 20 s with four threads, and every plan runs
in under a minute.

2. Results
----------

The age of an entry is the largest of its windows' first-read distances. The
following table gives the ages at the rated input, in samples, beside the
figures of the earlier commits.

.. table:: First-window ages at the rated input, commit 5a808b0 (earlier figure)

   ===============================  ==============  ==============  ==============  ==================
   Plan                             N = 4           N = 6           N = 8           N = 12
   ===============================  ==============  ==============  ==============  ==================
   offset 1,023                     1,612 (1,612)   1,696 (1,768)   1,837 (1,933)   overtaken, 2,177
   pair behind a burst alone        1,549 (1,549)   1,632 (1,704)   1,779 (1,888)   overtaken, 2,232
   long and short pair              1,366 (1,366)   1,455 (1,526)   1,601 (1,696)   1,952
   next short burst                 1,760 (1,793)   1,850 (cut)     1,997 (cut)     overtaken, 2,350
   chain, from the second pair      1,369 (1,369)   1,462           rises 121 a     second pair
                                                                    pair, fifth     overtaken
                                                                    overtaken
   late descriptor at start + 1792  1,945 (1,945)   1,974 (1,997)   2,022           overtaken, 2,132
   ===============================  ==============  ==============  ==============  ==================

The write index at the take lags the bench's stream position by one to two
samples, so the late plan was taken at start + 1,792 when presented at
1,793 (N = 4) or 1,794 (N = 6 and 8, and N = 12 below the rated input).
Presented one sample later at N = 4 the descriptor was taken at start + 1,793
and dropped as late, which is the rule of section 9. At the rated input of
N = 12 it was overtaken even when taken at start + 1,790.

At N = 12 below the rated input the ages were as below.

.. table:: Ages at N = 12 below the rated input, commit 5a808b0

   =====================================  ===========  ==================
   Plan                                   16.7 Msym/s  16.8 Msym/s
   =====================================  ===========  ==================
   offset 1,023                           1,867        1,871
   pair behind a burst alone              1,810        1,815
   next short burst                       1,869        1,876
   late descriptor taken at start + 1792  2,031        2,033, overtaken
   late descriptor taken at start + 1791  2,030        2,032
   =====================================  ===========  ==================

The late margin thus misses by one sample at 16.8 Msym/s, where the stall
figure still holds, and the specification gives 16.7 Msym/s for it.

3. Bench verdicts and what was not checked
------------------------------------------

The runner measures and does not judge. Every plan at N = 4, 6 and 8 passed
the testbench's checks against the model, except two. The chain at N = 8
fails where the RTL overtakes the fifth pair and the model sends it. The late
plan presented after start + 1,792 fails at every N where the RTL took it at
start + 1,792 or earlier. The model judges the descriptor's lateness by
the bench's stream position, one to two samples ahead of the write index, and
drops it. At N = 12 every plan that the RTL overtakes fails in the same way.
These plans are not cases of the sign-off bench, and the difference at the
late boundary was not taken further.

The filter unit bench (tests/unit/filter/run.sh with FILTER_LANES = 4, 6, 8
and 12, seeds 1 to 3) gave the paired and one-left beat intervals of the
interface specification, section 4.2, at every N, and alone intervals of
2.989, 2.155 to 2.232 and 2.232 cycles at N = 4, 6 and 8. At N = 12 it gave
3.683 to 3.694 cycles alone, against the 1.33 of section 4.2, which rests on
another simulation of commit e7058e8. The late plan here, with the solve
idle, sent its 512 alone beats in 596 cycles at N = 12 (1.17 a beat) and in
1,148 cycles at N = 6 and 8. The alone interval at N = 12 was not resolved.
The ages of the plans with short bursts spaced closer than the solve (section
13.3, commit 81a25dc at N = 4) were not measured again.
