Koel-DBF runs
=============

One row per flow run that decided something. Slack is at SS (0.63 V, 100 C) with 5% derates and 30 ps
of setup uncertainty. Placement runs use estimated wires and ideal clocks. Area is the synthesized
standard-cell area plus the eight SRAMs, whose views are estimates. Hold is measured from the clock tree on, overflow and DRC
after routing.

==== ========= ============ =========== ========= ======== ===== ======== ===== ========================
Run  Commit    N_ENGINES    Stage       WNS (ps)  TNS (ps) Hold  Overflow DRC   Area (um2)
==== ========= ============ =========== ========= ======== ===== ======== ===== ========================
r01  1c2dd01   2 and 1      synthesis   not timed          n/m   n/m      n/m   13,152 and 10,314
r02  1c2dd01   2            placement   -609.4    -41,768  n/m   n/m      n/m   13,127 (core 338.7 x 84.2)
r03  7147919   1            placement   0 (+1.4)  0        n/m   n/m      n/m   10,314 (core 297.2 x 75.6)
r04  d736183   1            placement   0 (+61.5) 0        n/m   n/m      n/m   10,223 (core 293.8 x 75.6)
r05  d736183   1            clock tree  0 (+11.3) 0        +8.5  n/m      n/m   10,223, stopped in shift repair
r06  fb935d3   1            clock tree  0 (+12.5) 0        +9.9  n/m      n/m   10,223 synthesized
r07  77277c2   1            global rt.  0 (+5.2)  0        +7.3  0        n/m   10,223, stopped in detailed route
r07  c540c7f   1            clock tree  0 (+23.5) 0        +9.6  n/m      n/m   10,257 synthesized
r08  c540c7f   1            GDS         0 (+31.7) 0        -4.6  0        165   8,814 placed (sign-off)
r09  89c3f6f   1            GDS         0 (+33.4) 0        -3.0  0        165   8,881 placed
r10  9745d93   1            route       0 (+31.1) 0        -5.6  0        0     stopped in the ECO stage; no ECO
r11  7ecc8fd   1            GDS         0 (+34.7) 0        +1.0  0        0     8,908 placed; full sign-off run
r12  c0484f0   1            route       n/m                n/m   0        n/m   stopped in the global-route hold repair
r13  5c89757   1            GDS         0 (+34.3) 0        +10.6 0        0     8,917 placed; release 1.0
r14  5c89757   1            ECO         0 (+34.4) 0        +10.9 n/m      n/m   the ECO stage's own figures; 3 buffers routed
r15  54830e5   1            ECO         -46.3     n/m      -3.8  0        n/m   release 1.1 patch on r13's database, the stage's own figures
r16  746acc1   1            GDS         0 (+33.0) 0        +9.2  0        fail  release 1.1 (19,582 DRC markers, patches dropped); see record
r17  f407645   1            GDS         0 (+32.9) 0        +9.8  0        0     release 1.1 ECO on r16's folder; --record PASS; shift removal 9.8
r18  5248554   1            GDS         0 (+33.1) 0        +10.1 0        0     release 1.1 from an empty folder; ECO --release PASS
r19  8d991d7   1            GDS         0 (+32.6) 0        +10.1 0        0     both releases by make signoff --release, resumed once; PASS
==== ========= ============ =========== ========= ======== ===== ======== ===== ========================

n/m: not measured at that stage. Records: ``r01_engines.rst``, ``r02_scan_enable.rst``, ``r03_one_engine.rst``, ``r04_lvt.rst``, ``r05_clock_tree.rst``,
``r06_clock_tree.rst``, ``r07_register_names.rst``, ``r08_first_signoff.rst``, ``r09_signoff.rst``, ``r10_route_check.rst``,
``r11_signoff.rst``, ``r13_release.rst`` (r12 to r14), ``r16_release11.rst`` (r15 and r16), ``r18_release11.rst`` (r17 and r18), ``r19_release.rst``. From r08 on, WNS, hold
and DRC are sign-off's (hold at FF, DRC markers of rules that stock blocks do not break); r10's come from
sign-off's layout groups alone (``--only``) on the routed database with fill, before the ECO stage.
