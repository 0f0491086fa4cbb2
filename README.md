# Valerian-RRU

Valerian-RRU is the read-response placement and retirement unit of a 400G RDMA
NIC. It writes each out-of-order read-response payload at its host buffer offset
and retires each read request, in order within its send-queue class, once all of
its segments have landed. It is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C,
as four hardened banks (`rru_bank`) under a top (`rru_top`) with 27 SRAM macros.

![rru_bank routed: bitmap loop red, contexts orange, segment table green, rotator blue, SRAMs dark grey](runs/rru_bank_final.png)

**Status: the bank is signed off (`SIGNOFF PASS rru_bank`, bank-route-4, run
again at e4a38f4 with the changed bench). The top's last whole sign-off is
top-route-1 (flow e4a38f4, RTL ee8ec1e): `SIGNOFF OPEN rru_top`, 24 checks
passed, with setup, hold, slew, clock skew, IR drop and the RTL item open, each
listed in `signoff/pending`. Since then each bank returns through a register
beside it (ae927c2), the top's synthesis keeps register names and ties each
constant locally, and the clock balance is rebuilt (0cb6f12); that top
(top-grt-4) has reached global route and is not routed or signed off yet.**
The functional ECO's RTL patch is written; its layout is not started.

![rru_top routed: four banks in one row with plain channels, the monitor site in pink, the staging SRAMs at the east edge](runs/rru_top_final.png)

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, the rest not applicable | bank-route-4, 948c953 |
| Core clock at SS with OCV, bank | 900 MHz (1.111 ns) | setup +14.0 ps on extracted parasitics (sign-off: +14.0 ps) | bank-route-4 |
| Hold at FF, bank | no violation | +5.3 ps (sign-off: +5.3 ps) | bank-route-4 |
| Bank routing | no violation | 0 router violations, sign-off drc and lvs pass | bank-route-4 |
| Top sign-off | SIGNOFF PASS | not met: SIGNOFF OPEN, 24 checks passed; slack, electrical, clocks, ir, equiv and rtl open (`signoff/pending`, `runs/signoff_top_summary.txt`) | top-route-1 |
| Core clock at SS with OCV, top | 900 MHz | setup -143.8 ps at sign-off, -181.7 ps in flat timing (return from `u_bank3` into the merge) | top-route-1 |
| Hold at FF, top | no violation | -23.4 ps at sign-off and in flat timing (skid into placement register) | top-route-1 |
| Top routing | no violation | 0 router violations; sign-off routing and lvs pass | top-route-1 |
| Response throughput | 1,000 beats per 1,000 cycles | `FIGURE rsp_beats_per_kcycle 1000` | bench run `workload`, sign-off function checks at ec96054 |
| Header to first placement | at most 14 cycles | `FIGURE header_latency_cycles 10` | bench run `latency`, same run |
| Restructured loop cycle-identical to the original | every output, every cycle | identical over all twelve bench runs | `runs/loop_compare.rst` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (sign-off's own check, in CI) | bank sign-off, CI |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95.0% at the bank | bank sign-off |
| Bank size | 26,000 cells planned | 22,016 synthesized, 27,174 placed and routed; planned size corrected to 22,000 | bank-route-4 |
| Top size, own cells | 14,000 cells planned | 29,103 synthesized with the return registers (2,264 flops and their clearing gates) and 766 tie cells; 23,709 before | top synthesis at e4f648a (68dc0a0 before) |
| SLVT share | at most 25% of cells | bank: 4 of 27,174 cells; top 2.6%; whole unit 0.7% of 144,262 cells (own check) | bank-route-4, top-route-1 |
| Static IR drop | under 3% per rail (0.9% bank, 2.0% top) | bank 0.80%; top 6.85%, 7.66% added (own IR sum) | bank sign-off, top-route-1 |

Figures through the SRAMs rest on their typical-only Liberty and are estimates.

## RTL freeze

The RTL was frozen at commit 68dc0a0. From there on an RTL change needs a reason
from a report, a review or a failing test, named in its commit message. Since
the freeze: ee8ec1e takes `rsp_tready` from west-edge registers only, because
the top's global route (top-grt-2) timed the credit return from the east edge
at -855 ps; a returning credit is now free two cycles after its beat leaves.
ae927c2 and e4f648a put a return register beside each bank, which clears the
slot unless valid, because sign-off of top-route-1 timed the bank returns
into the merge at -143.8 ps; the latency is now 11 cycles.

## What is closed and what is open

Closed: the specification and plan, the review table, both Murphi models, the RTL
of both levels with both loop versions, the testbench with its reference model,
the constraints of both modes at both levels, the bank from RTL to signed-off
GDS with its abstract (LEF and Liberty at SS, TT and FF, each in its own
session), the top from RTL through scan, clock tree, routing and GDS with
plain channels between the banks, a first whole sign-off run of each level in
both modes, and these checks of our own, each with a self test: scan shift
simulation, four-state reset simulation, flat timing across the hierarchy, bank
boundary skew and insertion, Vt share and the IR drop of both levels added.

Open:
- The top's sign-off (top-route-1, `runs/top_route.rst`), with a row in
  `signoff/pending` for each failing item:
  - setup -143.8 ps at SS on the bank returns into the merge. The merge now
    takes the OR bank by bank from the west (20730c5, review row C1), which
    placed at -12.0 ps (one endpoint) and has not gone further yet. Each bank now
    returns through a register beside it that clears the slot unless valid,
    and the merge is an OR of the four (ae927c2); top-grt-4 placed at
    +7.4 ps and built its tree at +7.6 ps, but its global route needed 21
    minutes of extra iterations against overflow and then timed at -857.4 ps
    setup and -571.6 ps hold at SS before repair, which has not been read yet.
    About 2,260 returned bits crossed the south band east of `u_bank2`, and a
    detoured clock net there cost 559 ps;
  - hold -23.4 ps at FF, skid into placement register;
  - the routed timing ECO now finishes with 0 router violations at both
    levels and ends the top's final stage (237c2f8, `runs/top_eco_timing.rst`):
    on copies of top-route-1 it took setup from -143.8 to -27.7 ps at SS and
    hold from -23.4 to -2.4 ps at FF (extracted, its own view); DRT-1231 came
    from wires that the router had cut on a pin of their own net, RSZ-0074
    from rebuffering without global routes;
  - slew: one tie cell drove the constants of the whole die (40.9 ns); since
    ae927c2 every constant has its own tie cell (not yet routed);
  - clock port skew 198 ps against 55.6 ps and lockup clock slew 129 ps
    against 60 ps; the clock balance was rebuilt in 0cb6f12 (early trunk,
    boundary targets, lockup chains), not yet through sign-off;
  - RTL against netlist: 59 registers and 136 macro inputs could not be
    paired; the top's synthesis now runs without memory widening and with
    `opt -keepdc` (ae927c2), not yet through sign-off;
  - static IR drop 6.85% on each rail against the top's 2.0% share, at the
    staging SRAM columns on the east edge. The east region's grid is rebuilt
    for the SRAM load (81d2416, `runs/top_ir.rst`, drop map
    `runs/rru_top_ir_map.png`): our own analysis of top-route-1's placement
    gives 1.51% (VDD) and 1.68% (VSS) there, but three rails by the bank row
    still read 3.3 to 4.5%, and no sign-off has run on it.
- Equivalence of the banks' stitched scan inputs is no longer open: with the
  banks' scan inputs held at 0 in functional mode (`[[inserted]] hold`),
  `signoff run --only equiv` passed on top-route-1's data (6 of 6 items).
- Own checks on the final data (top-route-1), each a row in `signoff/pending`
  where it fails: flat timing fails with the figures above; the boundary check
  fails on skew (up to 169 ps against 50); the IR sum fails (7.66% against
  3%); the scan shift simulation passes through all eight chains of the top
  and the banks; the four-state reset simulation of both final netlists
  passes; the Vt check passes. Sign-off's drc, lvs and routing pass on the top
  (its drc ran on 177 of the die's 882 windows).
- The return registers have no fence: an exclusive region under each bank
  stopped global placement (GPL-0305, the region's free area counted
  negative), so `u_bank0`'s return registers spread east up to x = 188 um.
- Mutant survivors: the bank's post-stage valid without its reset cannot be seen
  at the ports with this reset tree (`tb/plan.rst`), and three others reach no
  output at all.
- The bench's known weaknesses are listed in `tb/plan.rst`: the sign-off bench
  runs `reset_core` on seed 1 only (seeds 3 and 5 run in
  `make -f tb/bench.mk bench`), and the credit check's dropped-late-copy
  branch runs only in its self test on a bad RTL copy.
- The retire unit sits in the north band, which the plan now gives as its
  place by its data flow (`doc/plan.rst`, Floorplan).
- The functional ECO: its RTL change is written as `eco/rtl.patch` (both loop
  versions and the bank, three new flops per bank, no top change), which
  `make eco-rtl` applies to a copy in `build/eco`; the two patched loop
  versions compare identical on the twelve base bench runs. The ECO's own
  bench runs and reference model rules, its layout scripts and sign-off
  configurations, the hand-off views and the release are not written yet. A
  resynthesis of the patched bank changes about 630 cells' mapping, far over
  the 2% bar, so the layout ECO inserts the new logic into the routed
  database.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (lock, design, bench, coverage, mutants), the four-state check with its self test, the bank flow through placement with its checks, early sign-off of both levels, and the floorplan checks with their self test |
| `make signoff` | every level from a clean checkout to GDS, both sign-offs and our own checks |
| `make final-bank`, `make abstract-bank`, `make final-top` | each level to GDS; the bank's views from its final database |
| `make eco-timing-top` | the timing ECO alone on the top's final database (`final-top` ends with it) |
| `make scan-shift-bank`, `make scan-shift-top` | scan shift simulation of the final netlists |
| `make four-state` | four-state reset simulation (`NETLISTS=` for gate level) |
| `make flat-sta` | flat timing of both levels' final netlists and SPEF at SS and FF in both modes |
| `make check-boundary check-vt ir-sum` | boundary skew and insertion, Vt share, IR drop of both levels |
| `make -f tb/bench.mk bench` | the testbench on the RTL, with `reset_core` on seeds 3 and 5 as well |
| `make -f tb/bench.mk bench-selftest` | the credit check's self test on two bad RTL copies |
| `scripts/loop_compare.sh` | every bench run on both loop versions, compared at every output |
| `make model` | the two Murphi models, outside CI (needs the Debian package `rumur`) |

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `.ci/run`
checks that they are present and installs the Debian packages it uses.

## Documents

- `doc/plan.rst`: the design plan, with pipeline, floorplan, clocking and budgets
- `doc/interface.rst`: the interface specification, ports and registers
- `doc/design_review.rst`: the review table
- `doc/models.rst`: the protocol models and what they found
- `tb/plan.rst`: the test plan, with the scan shift and four-state checks
- `runs/runs.rst`: the run table, with a record of each run that decided something
