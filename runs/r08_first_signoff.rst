r08: first routed database and the first full sign-off run
===========================================================

The ``fix`` variant of commit c540c7f was routed, passed through the ECO stage unchanged and finished
with fill and GDS. Global routing had no overflow, and detailed routing ended with no violations after
about an hour on 8 threads (17,241 violations after the first pass, 2,142 after the second). Extracted
timing from the route stage::

   global_route ss setup_wns_ps 6.8 setup_tns_ps 0.0 hold_worst_ps 17.7
   global_route ff setup_wns_ps 427.1 setup_tns_ps 0.0 hold_worst_ps 8.0
   routed ss setup_wns_ps 31.7 setup_tns_ps 0.0 hold_worst_ps 6.4
   routed ff setup_wns_ps 407.9 setup_tns_ps 0.0 hold_worst_ps 1.3

The ECO stage then repaired four hold endpoints but stopped in detailed routing on
``[ERROR DRT-1231] Pin g_lane\[7\].u_lane/correlation_q\[16\]$_DFF_P_/SI does not have access point``,
a pin beside a new hold buffer whose net had not been touched. The database was passed on without the
ECO (``ECO_HOLD_MARGIN=0`` by hand), and ``finish.tcl`` then stopped on ``DPL-0050 No fillers found for
RVTN`` until fillers of every flavour were allowed.

``signoff run signoff/koel_dbf.toml -D variant=fix`` gave SIGNOFF FAIL. What failed, and why:

=============== ========================================================= ==========================================
Check           Figure                                                    Cause
=============== ========================================================= ==========================================
rtl, equiv,     yosys: "Cannot add cell \clkpad_165422 because a signal   The clock padding buffers and their nets
structure,      with the same name was already created"                   had the same names
crossings,
gatesim, power,
ir
parasitics      547 of 66,899 nets with no or partial parasitics,         the same names, in the SPEF
                all ``clkpad_*``
slack           hold -4.6 ps at FF, ``scan_in[3]`` to a scan input,       hold margin at global route too small for
                4 endpoints                                               the 7 ps that detailed routing took
electrical      124 pins over the 0.32 ns slew limit at FF (worst         the scan enable's buffer tree, past the
                0.342 ns), all on ``scan_en``'s tree                      global-route estimate
clocks          148.6 ps of clock slew at TT on two ``clk_reg`` pins      one leaf of the register-side tree spans
                (limit 60 ps)                                             150 um, from x = 35 to 186 um
drc             165 markers of M6.W.2 (M6 at most 640 nm wide)            the M6 pads of pdngen's via stacks from
                                                                          the M5 to the M8 straps are 1.6 um tall
record          no row in ``runs/signoff.csv``                            no recorded run yet
=============== ========================================================= ==========================================

Placement, grid, routing, LVS, macros, corners, constrained, exceptions, sdc, size, bench, coverage,
mutants and goals passed. Setup met in every mode and corner (+31.7 ps at SS), and the port-skew items
of ``clocks`` passed (figure ``port_skew_ns`` 0.0567).

Fixes that followed, in commits 05ceb6c and 1197912: the padding nets are named apart from their
buffers, hold is repaired at global route with 15 ps, the ECO stage repairs slew and capacitance with
margins and reroutes the nets of every cell within 1 um of a new one, and ``finish.tcl`` fills with every
flavour. The clock slew and the M6 width are not fixed yet.
