Lane: a listed ECO round and a route clean-up, tried and dropped
================================================================

After the first ECO round the lane missed hold by 4.2 ps at FF on 12 deskew scan paths and slew
on 12 clock-gate SE pins of the scan_en tree (runs/005-lane-eco.rst). The repair session of that
round had loaded SS, TT and FF together, and read FF hold 10 ps better than sign-off: the same
routed database, the same SPEF and the func constraints gave +6.0 ps with three corners loaded
and -4.2 ps with FF alone, which is sign-off's figure to the tenth of a ps.

Listed round (5_3_eco2)
-----------------------

Six sessions of one mode and one corner each (func and shift at SS, TT and FF, eco_list.tcl)
list every hold endpoint within 6 ps and every pin within 5% of the 320 ps slew limit. A repair
session at SS with the flow constraints (eco_listed.tcl) pads only those endpoints and runs
repair_design, so only the listed nets change.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Lists
     - 182 hold endpoints (180 in func at FF, the 12 scan paths among them, 12 in shift at FF, 1 in
       func at TT), 12 slew pins on one net (u_deskew/net2427, a BUFx5 driving 44 pins)
   * - Repair
     - 182 delay cells (HB1xp67), no endpoint left for lack of setup slack; one buffer on the
       scan_en net
   * - Rerouting
     - 5,437 nets; 21,189 violations after the first iteration, 2 after the 36th (3,787 s on
       8 threads)

A first run of this round without an iteration limit stayed at 2 violations from iteration 36
to 43, and its 44th iteration ran for over 13 minutes, so it was stopped and the round now ends
after 36 iterations.

Route clean-up (5_3_clean)
--------------------------

Both remaining violations lay near x = 130.5 um (a spacing to VSS on M4 and a short between a
deskew entry clock net and a signal on M2). A run of the router on the same cells reproduces its
earlier result iteration by iteration, whatever wires are removed first: the clean-up's first
attempt, which only removed 128 nets, counted 21,189 and then 5,857 violations, exactly as the
listed round had. So the clean-up stage (route_clean.tcl) shifts the 50 cells within 1 um of the
markers by two sites, legalizes, removes the wires of the named, nearby and moved cells' nets,
and routes again for at most 40 iterations. It restarts the router on each pin without an access
point (DRT-1231), after removing that pin's net as well; two such restarts were needed.

Result
------

The clean-up ended after 40 iterations with 7 violations, all again within x = 130.3 to 130.6 um,
where bit 123 of the deskew entries and its scan connections stack in one column. The lane's
sign-off run on that database (make lane-signoff, stopped after its timing items, commit
723f453 with the clean-up as changed since) gave:

.. list-table::
   :header-rows: 1

   * - Item
     - After round 1 (runs/005-lane-eco.rst)
     - After the listed round and the clean-up
   * - lvs, shorts
     - none
     - 6 shorts, the router's markers near x = 130.5 um
   * - hold, func, FF
     - -4.2 ps, 12 endpoints
     - -31.3 ps, 253 endpoints (deskew scan paths, QN into SI)
   * - hold, func, TT / SS
     - met
     - -22.8 ps, 83 endpoints / -11.6 ps, 7 endpoints
   * - slew, SS and TT
     - 12 pins over 320 ps
     - met

Every detailed_route after an ECO routes the whole block again, clock nets included, so the
clock arrivals that the lists were made on do not survive it, and hold on the short scan paths
moves by tens of ps. The flow therefore keeps the first round only, and the lane's final
database and views are round 1's again (the views were written again and are identical to
round 1's). The next attempt must keep the clock nets and the untouched signal wires, for
example by splicing the new wiring into the routed database, or pad with more margin than the
rerouting moves.

The clean-up stage stays in the top's flow, where it passes the ECO's database through unchanged
when the router ends clean.
