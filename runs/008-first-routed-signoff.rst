First routed layout and full sign-off
=====================================

The clock-tree database of run 007 (commit ``2673245``, stock tree) was
taken through global routing, detailed routing, antenna repair, fill and
GDS with the committed flow on 8 threads, and the full sign-off was run on
it with the configuration of commit ``ee2e2e1`` (``signoff run
signoff/mpt.toml -D results=... -j 4``).

Detailed routing started with 22,841 violations and ended with none after
the fourth iteration. Antenna repair added one diode and one more routing
round. The flow's own final report, with nominal extraction, gave::

    finish report_wns
    wns max -0.10

Sign-off extracts the slow corner with 1.12 times and the fast corner with
0.88 times the nominal capacitance, and read::

    FAIL  slack        35 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.55959 ns (at least 0), u_clear.clear_write_valid$_DFF_PN1_/Q to u_weight_store.memory_data[41]$_SDFF_PP0_/D; 16 of 20548 endpoints miss, by 3.707 ns in all
      fail hold/func/fast_1p32V_m40C: -0.043646 ns (at least 0), u_update.u_crossbar.g_band[5].write_data[3]$_DFF_P_/Q to u_update.u_bank[5].u_cov_bank.u_ram/B_DIN[3]; 10 of 20507 endpoints miss, by 0.1807 ns in all
      fail removal/shift/slow_1p08V_125C: -0.28893 ns (at least 0), rst_n to u_core_reset.first_stage$_DFF_PN0_/RESET_B; 2 of 701 endpoints miss, by 0.5778 ns in all
    FAIL  electrical   8 of 19 items passed
      fail slew/func/slow_1p08V_125C: 16 pins over; worst u_update.u_crossbar.g_band[1].write_data[20]$_DFF_P_/D 3.073 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 28 pins over; worst u_update.u_crossbar.g_band[4].write_data[12]$_DFF_P_/Q 370.2 fF (at most 300)
      fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_update.u_bank[4].u_cov_bank.u_ram/A_ADDR[5] 0.4203 ns (at most 0.38)
      fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[3], scan_in[4], scan_in[5], scan_in[6], scan_in[7] and 1 more
    FAIL  structure    5 of 6 items passed
      fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[24], ...
    PASS  crossings    6 of 6 items passed

The worst setup path ends in a ``sg13g2_a21oi_1`` that drives 120 fF of
wire with a 1.57 ns slew. The flow had repaired slew, capacitance and setup
against nominal wires only, so every long net that was just inside a limit
there was outside it at sign-off's slow corner. The six scan inputs had no
port buffer because the chains are stitched after the flow buffers its
ports. The unread inputs are write data bits 31 to 24, which the interface
specification defines as ignored. The crossings check passed with the
``[[crossing]]`` entries as written, so their names are confirmed.

Fixes
-----

* The flow estimates wires at 1.12 and 0.88 times the nominal capacitance
  for the slow and fast corners, over-repairs slew and capacitance by 20%,
  and keeps 0.05 ns of setup and 0.08 ns of hold margin (commit
  ``ee2e2e1``).
* Every scan port gets a buffer when the chains are stitched.
* The unread write data bits are listed under ``[[allow]]``.
* An ECO stage (``flow/eco.tcl``) reads sign-off's extracted parasitics and
  repairs slew, capacitance, setup and hold on the routed layout. Run on
  this layout, it started from exactly sign-off's figures (setup -0.56 ns,
  hold -0.04 ns, TNS -3.71 ns), inserted 66 buffers and resized 21 cells for
  slew and capacitance, resized 15 cells for setup (estimated WNS +0.04 ns)
  and inserted 31 hold buffers.

The removal miss in mode ``shift`` comes from the 3.5 ns insertion of the
stock tree, since ``rst_n`` reaches the reset synchronizer directly. It is
judged again on the planned tree.

================================  ==================  ============
figure                            flow (nominal RC)   sign-off
================================  ==================  ============
setup WNS, func, slow             -0.10 ns            -0.56 ns
setup TNS, func, slow             -0.10 ns            -3.71 ns
hold WNS, func, fast              not reported        -0.04 ns
routing violations                0                   not run here
clock insertion (own script)      3.49 ns             not judged
clock skew (own script)           0.61 ns             not judged
================================  ==================  ============

The clock figures come from ``scripts/clock_insertion.tcl`` on the routed
database with the flow's extracted SPEF.
