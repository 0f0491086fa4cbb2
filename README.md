# Valerian-RRU

Valerian-RRU is the read-response placement and retirement unit of a 400G RDMA
NIC. It writes each out-of-order read-response payload at its host buffer offset
and retires each read request, in order within its send-queue class, once all of
its segments have landed. It is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C,
as four hardened banks (`rru_bank`) under a top (`rru_top`) with 27 SRAM macros.

![rru_bank routed: bitmap loop red, contexts orange, segment table green, rotator blue, SRAMs dark grey](runs/rru_bank_final.png)

**Status: not signed off as a whole, and release 1.0 is not made. The bank is
signed off (`SIGNOFF PASS rru_bank`, bank-route-4, run again at 8758d86), and so
is the ECO revision's bank (`SIGNOFF PASS rru_bank-eco`, commit 32456ae,
`runs/signoff_bank_eco_summary.txt`). The top's latest sign-off is of
top-final-10, the final stage of top-route-9 run again with four rounds of
routed ECO (RTL 20730c5, flow 0f28ed5). It ended `SIGNOFF FAIL rru_top`
(`runs/signoff_top_summary.txt`): hold now passes at every corner, and setup
(-48.1 ps at SS, 11 endpoints from `cpl_ready`) and slew (12 pins, 0.350 ns)
are open, with rows in `signoff/pending`. Port-register skew (43.8 ps at SS),
clock-pin slew (54.0 ps at TT), IR drop, drc, lvs, routing, rtl and equiv
pass; clocks failed only on its two pending rows, which are now removed. The
ECO top, its own checks and the hand-off views are not built, because the
base top's final stage ended too late in this run of the machine.**

![rru_top routed: four banks in one row with plain channels, the monitor site in pink, the staging SRAMs at the east edge](runs/rru_top_final.png)

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, the rest not applicable | bank-route-4, 948c953 |
| ECO bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; 243 of 27,174 cells added or moved (0.89%, limit 2%) | ECO bank, 32456ae (`runs/bank_eco.rst`) |
| Core clock at SS with OCV, bank | 900 MHz (1.111 ns) | +14.0 ps (base), +6.9 ps (ECO) at sign-off | bank-route-4; ECO bank |
| Hold at FF, bank | no violation | +5.3 ps (base), +4.0 ps (ECO) | bank-route-4; ECO bank |
| Top sign-off | SIGNOFF PASS | not met: setup and slew open (`signoff/pending`); hold, clocks, rtl, equiv and the rest pass | top-final-10, 0f28ed5 |
| Core clock at SS with OCV, top | 900 MHz | setup -48.1 ps, 11 endpoints, `cpl_ready` into `cpl_data` (-56.8 ps at top-route-9, -143.8 ps at top-route-1) | top-final-10 |
| Hold at FF, top | no violation | met at every corner in both modes (-71.9 ps at top-route-9) | top-final-10 |
| Slew, top | 0.32 ns | 0.350 ns worst, 12 pins, on nets of the timing round's hold buffers (0.400 ns, 60 pins at top-route-9) | top-final-10 |
| Port-register skew, top | 55.6 ps | 43.8 ps SS, 39.7 ps TT, 39.9 ps FF (67.2 ps SS at top-route-9, 198 ps at top-route-1); clock-pin slew 54.0 ps at TT against 60 (123 ps at top-route-9) | top-final-10 |
| Bank boundary skew (own check) | 50 ps | every bank within 50 ps at SS and FF, worst `u_bank2` +42.8 ps at FF (+96.7 ps at top-route-9); view insertion within 0.01 ps of the bank | top-final-10, `runs/top_clock.rst` |
| Top routing | no violation | 0 router violations after each of the four routed rounds | top-final-10, `runs/top_eco_timing.rst` |
| Static IR drop, top | 2.0% per rail | 1.54% VDD, 1.68% VSS at sign-off (6.85% at top-route-1); with the bank's 0.80%, 2.35% and 2.47% against 3% (own IR sum) | top-final-10, `runs/top_ir.rst` |
| RTL against netlist, equivalence | pass | both pass (RTL: 59 registers unpaired at top-route-1) | top-final-10, `runs/top_rtl_equiv.rst` |
| Response throughput | 1,000 beats per 1,000 cycles | `FIGURE rsp_beats_per_kcycle 1000`, base and ECO | bench runs `workload` |
| Header to first placement | at most 14 cycles | 11 cycles, base and ECO | bench runs `latency`, `eco_latency` |
| Restructured loop cycle-identical to the original | every output, every cycle | identical over all runs, base (`runs/loop_compare.rst`) and ECO (418,033 cycles, `runs/eco_loop_compare.rst`) | c28caa7, 46ba09b |
| Coverage | 90% of lines and branches | 100% and 100% (sign-off's own check) | bank and top sign-off |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels (sign-off), three survivors at the top; ECO RTL 29 of 30 and 18 of 20 | top-route-9 sign-off; `runs/eco_bench.rst` |
| Bank size | 26,000 cells planned | 22,016 synthesized, 27,174 placed and routed; planned size corrected to 22,000 | bank-route-4 |
| Top size, own cells | 14,000 cells planned | 31,434 synthesized (return registers and their gates, 766 tie cells), 49,129 after routing and the routed rounds | top-final-10 |
| SLVT share | at most 25% of cells | bank 0.06%, top 0.45%, unit 0.18% (own check) | top-final-10 |
| Flat timing (own check) | no violation | setup -84.4 ps at SS (90 endpoints, into `u_bank3`), hold +2.1 ps at FF | top-final-10 |
| Scan shift and four-state reset (own checks) | pass | both pass on the final netlists; 8 chains of 3,762 to 3,766 flops shifted, the 7 asynchronous-reset flops are on no chain | top-final-10 |

Figures through the SRAMs rest on their typical-only Liberty and are estimates.
top-final-10 is the final stage of top-route-9 run again on its routed
database, with the clock, split, balance and timing rounds of routed ECO
(`runs/top_clock.rst`, `runs/top_eco_timing.rst`); its sign-off ran with
`signoff/rru_top.toml` as committed.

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
the equivalence of the banks' scan inputs (`runs/top_rtl_equiv.rst`), the
routed ECO's router violations (`runs/top_eco_timing.rst`), and in top-final-10
the hold at every corner, port-register skew, clock-pin slew and the bank
boundary skew (`runs/top_clock.rst`). Our scan shift, four-state, boundary and
Vt checks pass on top-final-10.

Open, each with a row in `signoff/pending`:
- the top's setup at SS, -48.1 ps on 11 endpoints from `cpl_ready` into
  `cpl_data`. The timing round put a 127 ps hold buffer on that input, most
  likely because the clock round had delayed early port registers by about
  25 ps and so raised the hold need from the ports (not analysed further). Our
  own view read -4.7 ps there;
- slew on 12 pins (0.350 ns against 0.32), on nets of the timing round's hold
  buffers, which come after the split round;
- flat timing, -84.4 ps at SS into `u_bank3` (hold passes at +2.1 ps);
- the ECO top, its own checks and the hand-off views. They start from the base
  top's final database, whose final stage ended with a 2 h 10 min detailed
  route, too late to route and sign off the ECO top in the same run.

Known weaknesses: mutant survivors (the bank's post-stage valid without its
reset, `held_psn[0]` stuck at 0, a segment-table address constant in two
banks; `tb/plan.rst`); the return registers have no fence, since an exclusive
region stopped global placement (GPL-0305); `reset_core` on seeds 3 and 5
runs in sign-off as an extra bench, which counts for coverage and mutants but
not for a release; the IR fix over the banks puts a strap over each bank's
middle, where the solver draws the bank's current (`runs/top_ir.rst`); the
final stage's split round ran at 4 threads (started by hand), so the committed
recipe has not been run as one command; the balance round decided its SLVT
swaps before its own reroute.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (lock, design, bench, coverage, mutants), the four-state check with its self test, the bank flow through placement with its checks, early sign-off of both levels, and the floorplan checks with their self test |
| `make signoff` | both revisions of every level from a clean checkout to GDS, every sign-off and our own checks |
| `make eco-rtl`, `make eco-bench`, `make eco-loop-compare` | the ECO revision's RTL and bench on a patched copy in `build/eco`, its bench runs and loop comparison |
| `make eco-bank`, `make eco-top` | the ECO revision of each level from the base's final database |
| `make handoff` | the hand-off views of both revisions in `build/handoff` |
| `make final-bank`, `make abstract-bank`, `make final-top` | each level to GDS; the bank's views from its final database |
| `make eco-timing-top` | the timing round alone on the top's final database (`final-top` ends with the clock, split, balance and timing rounds) |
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
