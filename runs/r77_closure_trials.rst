.. -----------------------------------------------------------------------------
.. r77_closure_trials.rst : trials of the closure stage before run 77
.. -----------------------------------------------------------------------------

Trials of the closure stage
===========================

Run 75 missed sign-off by 0.012 ns of setup at one end and 13 pins over the
slew limit, and its acceptance report read a clk_core skew of 0.711 ns at ss.
The finish stage had read neither miss: its own extraction gave -0.144 ns of
setup and 33 pins over the limit on the same routes, so its repairs aimed at
other nets than sign-off's. These trials built a stage after the finish
stage that reads sign-off's own parasitics and repairs on them
(flow/closure.tcl, commits b4fa0a2 to e7f52c6). Each trial ran the stage by
hand on a copy of a finish database and then ``signoff run --only
lock,design,slack,electrical,clocks``.

1. Reading sign-off's figures
-----------------------------

On run 75's final database, the router's extraction with the kit's via
resistances and rules (extract_parasitics, written and read back) read
-0.144 ns of setup, 33 pins over 0.5 ns and a clk_core spread of 0.761 ns at
ss; sign-off read -0.013 ns, 13 pins and 0.711 ns. OpenROAD's extractor, the
one sign-off runs, on a DEF of the same database (flow/extract.tcl) gave
sign-off's figures exactly once its files were read back into the router with a
scene of each mode at each corner: setup -0.013 ns, hold 0.103 ns at ff,
shift-mode hold 0.063 ns at ff and the same 13 pins. The stage therefore
extracts with OpenROAD (tools/README.rst).

2. The trials
-------------

The following table gives each trial, the stage's own reading on sign-off's
parasitics after its changes and before routing them, and sign-off's
reading on the routed result.

.. table:: Closure trials

   =====  ===========================  ======================================  ================================  ===============================
   Trial  Finish database              Form of the stage                       Before routing                    Sign-off after routing
   =====  ===========================  ======================================  ================================  ===============================
   c1a    run 75 (3560359)             batch clock sizing by bands             spread 0.711 -> 0.77 ns, growing  stopped
   c1b    run 75                       clock steps at the extreme sinks;       spread 0.559 ns, setup +0.087,    setup met, 13 pins over,
                                       slews by the finish stage's repair;     12 pins over                      clock pins not read
                                       path sizing; neighbours free
   c1c    run 75                       c1b with a repeater on held nets        setup +0.087, 7 pins over         setup +0.097, 11 pins over,
                                                                                                                 32 clock pins over 150 ps at tt
   c2     netlist of 5457664,          slews tried one at a time with slack    -0.481 -> +0.012 ns,              routes began with 15,886
          default synthesis effort     checks; neighbours free                 96 -> 6 pins over                 violations, stopped
   c3     the same                     every other cell locked                 as c2                             cells moved up to 2.6 mm,
                                                                                                                 no access to 26 pins
   b1     netlist of 85a46e4,          neighbours within 40 um free            -0.661 -> -0.294 ns,              -1.035 ns, 90 pins over
          high synthesis effort                                                85 -> 18 pins over
   c5a    the same                     b1 with incremental global routes       -0.286 ns, 21 pins over           -0.995 ns, 161 pins over
   c5b    the same                     no cell moved for a change              -0.635 ns, 71 pins over           not run
   c6     the same, finish stage       the finish stage's slew passes with     -1.545 ns, 78 pins over           stopped
          again                        the ECO stage's marks cleared
   c7     the same                     slew drivers and tree cells grown       -0.328 ns, 27 pins over           -9.954 ns, 265 pins over
                                       with 10 um given way                                                      (a driver left with 9.5 ns edges)
   77     the same (run 77)            c5b, and tree cells grown with 20 um    -0.635 ns, 71 pins over           see run 77's record
                                       given way
   =====  ===========================  ======================================  ================================  ===============================

On run 75's database the stage met setup and took the spread from 0.711 to
0.559 ns, but its leaf drivers went down to sizes that left 32 register clock
pins over sign-off's 150 ps at tt, since the cap on a leaf's loads was the
inner nets' 0.40 ns at ss. The cap of a leaf driver is now 0.28 ns.

On the two later netlists the finish stage ended far from sign-off (-0.481
and -0.661 ns, 85 and 96 pins over the slew limit), because the ECO stage
had ended with its own reading under 0.3 ns of setup slack on some 30,000
cells and marked them setup-critical, and the finish stage's slew passes
leave marked drivers alone. The closure stage's own repairs reached -0.29 to
+0.01 ns and 6 to 21 pins before routing. Legalizing them moved 3,500 to
4,700 cells whenever the neighbours were free, because the rows round the
late paths are nearly full, and the routes of all those nets undid the gain
(b1, c5a). With every other cell locked, grown cells found room only far
away (c3).

With no cell moved for a change (c5b), only 11 of the 85 slew drivers
found room beside them, since the rows round them are full. Clearing the
marks so that the finish stage's slew passes took every driver (c6) left 78
pins over on sign-off's parasitics and took setup to -1.545 ns, since those
passes judge slews on the router's extraction. Letting slew drivers grow
with 10 um of neighbours given way (c7) left one driver with 9.5 ns edges at
sign-off; the cause was not traced.

3. Form of the stage
--------------------

The stage keeps every other cell in place: a larger cell takes the free
sites beside it and a new buffer a free gap within 40 um of its aim, or the
change is not made, and each change stays only if no worst slack in either
mode fell. Only clock tree cells that grew without room have the cells within
20 um of them free to give way. The changed nets are routed on incremental
global routes. Run 77 has this form; its figures are in
runs/r77_make_signoff.rst. On the finish database of this netlist the form
mends the clock spread and little else: the late paths and most slew
drivers sit in full rows.

4. Not checked
--------------

The trials are single runs of a stage whose results depend on every cell of
the database; no trial was repeated. Trial c7's 9.5 ns edge was not traced.
