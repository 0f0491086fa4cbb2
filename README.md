# Valerian-RRU

Valerian-RRU is the read-response placement and retirement unit of a 400G RDMA
NIC. It writes each out-of-order read-response payload at its host buffer offset
and retires each read request, in order within its send-queue class, once all of
its segments have landed. It is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C,
as four hardened banks (`rru_bank`) under a top (`rru_top`) with 27 SRAM macros.

![rru_bank routed: bitmap loop red, contexts orange, segment table green, rotator blue, SRAMs dark grey](runs/rru_bank_final.png)

**Status: not signed off as a whole. The bank is signed off (`SIGNOFF PASS
rru_bank`, bank-route-4, run again at 8758d86), and so is the ECO revision's bank (`SIGNOFF PASS
rru_bank-eco`, commit 32456ae, `runs/signoff_bank_eco_summary.txt`). The top's
latest sign-off is of top-route-9 (RTL 20730c5, flow 58cf535) before its routed
timing ECO, which the out-of-memory killer stopped in its detailed route. It
ended `SIGNOFF FAIL rru_top`: setup, hold, slew and clock skew are open, each
with a row in `signoff/pending`; rtl and ir failed only because their pending
rows were still listed (both items pass, and the rows are removed); levels
failed because the bank's sign-off report predated the top's RTL changes (the
bank's sign-off has since been run again at 8758d86 and passes), and record because the run was not
recorded. Equivalence, the bench, drc, lvs, routing and the rest pass
(`runs/signoff_top_summary.txt`). The ECO top, the hand-off views and release
1.0 are not built.**

![rru_top routed: four banks in one row with plain channels, the monitor site in pink, the staging SRAMs at the east edge](runs/rru_top_final.png)

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, the rest not applicable | bank-route-4, 948c953 |
| ECO bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; 243 of 27,174 cells added or moved (0.89%, limit 2%) | ECO bank, 32456ae (`runs/bank_eco.rst`) |
| Core clock at SS with OCV, bank | 900 MHz (1.111 ns) | +14.0 ps (base), +6.9 ps (ECO) at sign-off | bank-route-4; ECO bank |
| Hold at FF, bank | no violation | +5.3 ps (base), +4.0 ps (ECO) | bank-route-4; ECO bank |
| Top sign-off | SIGNOFF PASS | not met: slack, electrical and clocks open (`signoff/pending`) | top-route-9 before its routed ECO, 58cf535 |
| Core clock at SS with OCV, top | 900 MHz | setup -56.8 ps, 17 endpoints (-143.8 ps at top-route-1); the routed ECO reached +10.5 ps in its own view before it was killed | top-route-9 |
| Hold at FF, top | no violation | -71.9 ps, 629 endpoints, return registers into the merge (-23.4 ps at top-route-1); routed ECO +10.0 ps in its own view, killed | top-route-9 |
| Slew, top | 0.32 ns | 0.400 ns worst, 60 pins, bank inputs from the ingress (40.9 ns at top-route-1, tie nets, now fixed) | top-route-9 |
| Port-register skew, top | 55.6 ps | 67.2 ps SS, 60.6 ps TT, 56.2 ps FF (198 ps at top-route-1) | top-route-9 |
| Bank boundary skew (own check) | 50 ps | three banks within 50 ps, `u_bank2` +96.7 ps (169 ps at top-route-1) | top-route-9 |
| Top routing | no violation | 0 router violations after 63 minutes at 8 threads | top-route-9 |
| Static IR drop, top | 2.0% per rail | 1.55% VDD, 1.68% VSS at sign-off (6.85% at top-route-1); with the bank's 0.80%, 2.48% against 3% | top-route-9, `runs/top_ir.rst` |
| RTL against netlist, equivalence | pass | both pass (RTL: 59 registers unpaired at top-route-1) | top-route-9 |
| Response throughput | 1,000 beats per 1,000 cycles | `FIGURE rsp_beats_per_kcycle 1000`, base and ECO | bench runs `workload` |
| Header to first placement | at most 14 cycles | 11 cycles, base and ECO | bench runs `latency`, `eco_latency` |
| Restructured loop cycle-identical to the original | every output, every cycle | identical over all runs, base (`runs/loop_compare.rst`) and ECO (418,033 cycles, `runs/eco_loop_compare.rst`) | c28caa7, 46ba09b |
| Coverage | 90% of lines and branches | 100% and 100% (sign-off's own check) | bank and top sign-off |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels (sign-off), three survivors at the top; ECO RTL 29 of 30 and 18 of 20 | top-route-9 sign-off; `runs/eco_bench.rst` |
| Bank size | 26,000 cells planned | 22,016 synthesized, 27,174 placed and routed; planned size corrected to 22,000 | bank-route-4 |
| Top size, own cells | 14,000 cells planned | 31,434 synthesized (return registers and their gates, 766 tie cells), 47,020 after routing | top-route-9 |
| SLVT share | at most 25% of cells | bank 0.06%, top 0.30%, unit 0.13% (own check) | top-route-9 |

Figures through the SRAMs rest on their typical-only Liberty and are estimates.
The top-route-9 sign-off ran on a copy of its final database before the routed
timing ECO (`build/rru_top_r9pre`, with a configuration that differs from
`signoff/rru_top.toml` only in those two paths).

## RTL freeze

The RTL was frozen at commit 68dc0a0. From there on an RTL change needs a reason
from a report, a review or a failing test, named in its commit message. Since
the freeze: ee8ec1e takes `rsp_tready` from west-edge registers only, because
the top's global route (top-grt-2) timed the credit return from the east edge
at -855 ps; a returning credit is now free two cycles after its beat leaves.
ae927c2 and e4f648a put a return register beside each bank, which clears the
slot unless valid, because sign-off of top-route-1 timed the bank returns
into the merge at -143.8 ps; the latency is now 11 cycles. 20730c5 chains the
merge's OR bank by bank, because top-grt-4 carried 1,697 wires under
`u_bank2` (review row C1).

## What is closed and what is open

Closed: the specification and plan, the review table, both Murphi models, the
RTL of both levels with both loop versions, the testbench with its reference
model, the constraints of both modes, the bank from RTL to signed-off GDS with
its abstract, the functional ECO's RTL and bench patches (`eco/`), its bench
runs, mutants and loop comparison, the ECO bank's layout and its sign-off, the
integration guide (`doc/integration.rst`), and these checks of our own, each
with a self test: scan shift simulation, four-state reset simulation, flat
timing across the hierarchy, bank boundary skew and insertion, Vt share and the
IR drop of both levels added. Closed in the top since top-route-1, with a
record each: the return path (`runs/top_return.rst`), the tie nets
(`runs/top_ties.rst`), IR drop (`runs/top_ir.rst`), RTL against netlist and
the equivalence of the banks' scan inputs, and the routed ECO's router
violations (`runs/top_eco_timing.rst`).

Open, each with a row in `signoff/pending`:
- the top's setup and hold. The routed timing ECO of the final stage repaired
  both in its own view (+10.5 ps setup, +10.0 ps hold, 310 hold buffers), and
  its detailed route of 3,228 nets was going down (12,773, 3,803, 3,002, 2,219,
  1,908 violations) when the out-of-memory killer ended it (24 GB, beside two
  sign-off runs). The hold miss comes from the merge gate's tap chain, which the
  global route's second, full route made long (`runs/top_clock.rst`);
- slew on bank inputs from the ingress (0.400 ns against 0.32);
- port-register skew (67.2 ps at SS) and the lockup latches' clock slew
  (123 ps at `scan_lockup_bank0_4`);
- our boundary check on `u_bank2` (+96.7 ps) and the bank view's insertion
  against the database (15.2 ps against 5);
- flat timing, not run on top-route-9;
- the ECO top, its own checks and the hand-off views, which start from the base
  top's final database.

Known weaknesses: mutant survivors (the bank's post-stage valid without its
reset, `held_psn[0]` stuck at 0, a segment-table address constant in two
banks; `tb/plan.rst`); the return registers have no fence, since an exclusive
region stopped global placement (GPL-0305); the sign-off bench runs
`reset_core` on seed 1 only (seeds 3 and 5 run in `make -f tb/bench.mk bench`);
the IR fix over the banks puts a strap over each bank's middle, where the
solver draws the bank's current (`runs/top_ir.rst`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (lock, design, bench, coverage, mutants), the four-state check with its self test, the bank flow through placement with its checks, early sign-off of both levels, and the floorplan checks with their self test |
| `make signoff` | both revisions of every level from a clean checkout to GDS, every sign-off and our own checks |
| `make eco-rtl`, `make eco-bench`, `make eco-loop-compare` | the ECO revision's RTL and bench on a patched copy in `build/eco`, its bench runs and loop comparison |
| `make eco-bank`, `make eco-top` | the ECO revision of each level from the base's final database |
| `make handoff` | the hand-off views of both revisions in `build/handoff` |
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
- `doc/integration.rst`: what chip integration needs, for both revisions
- `doc/models.rst`: the protocol models and what they found
- `tb/plan.rst`: the test plan, with the scan shift and four-state checks
- `runs/runs.rst`: the run table, with a record of each run that decided something
