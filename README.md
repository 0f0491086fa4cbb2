# Valerian-RRU

Valerian-RRU is the read-response placement and retirement unit of a 400G RDMA
NIC. It writes each out-of-order read-response payload at its host buffer offset
and retires each read request, in order within its send-queue class, once all of
its segments have landed. It is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C,
as four hardened banks (`rru_bank`) under a top (`rru_top`) with 27 SRAM macros,
in two revisions: the base, and the ECO revision, whose banks close a request at
once on a transport error (interface specification, section ECO revision).

![rru_top routed (run clean-1): four banks in one row, the monitor site in pink, the staging SRAMs at the east edge](runs/rru_top_final.png)

**Status: release 1.0, which names commit 069899b, with the constraints of the
scan modes mended since and all four levels signed off again in those modes
(run shift-1).** One `make signoff` from a clean checkout of 069899b with an
empty build folder (run clean-3, `runs/clean_rebuild.rst`), left alone on
2026-12-26 from 04:17 to 10:38 UTC (6 h 21 min), built both revisions of every
level to GDS and ended "signoff: every step passed"
(`runs/make_signoff_summary.txt`), and our own checks (flat timing, bank
boundary skew, IR sum, scan shift, four-state reset, Vt share, floorplan)
passed on the same data for both revisions. Every stage output of all four
levels equals that of run clean-1 byte for byte (the SPEF's date line and the
GDS time stamps aside, and two inverters' orientations in the bank's placement
database, which the scan stage sets again).

Release 1.0's shift constraints left untimed every scan link of the flops
behind clock gates, the hold of chain 3's links between `clk` and
`apb_pclk`, and `scan_en` itself (run record Scan modes, `runs/shift_constraints.rst`).
Since fa37202 the shift SDCs hold the scan value on the scan flops' enables,
time the two clocks as one tester clock, and a third mode, scan enable, times
`scan_en` to every enable against the shift period; the flow check in CI runs
`check_setup` in every mode and fails on the old SDC. Run shift-1
(2026-12-27 and 28) built all four levels again with release 1.0's flow (the
top's clock stage of 069899b again at 5e6b475, the scripts of de67253), and
every figure of the functional mode came out as release 1.0's (top +8.2 ps
setup at SS, +9.6 ps hold at FF, 48,712 cells; ECO top +10.5 ps and +10.4 ps,
5 cells added), so the layouts are release 1.0's. Signed off in all three
modes, the record written first (`signoff run --record`, which cannot run
under the release bars) and then under the release bars on the same
databases at ae67051 and 151c490: `SIGNOFF PASS rru_bank` (29 passed),
`SIGNOFF PASS rru_bank-eco` (30), `SIGNOFF PASS rru_top` (31) and `SIGNOFF
PASS rru_top-eco` (32), each with release 1.0's functional figures
(`runs/signoff_*_summary.txt`). In both scan modes the top's worst
setup-side check at SS is +792.2 ps (the recovery bound from `rst_n`) and its
hold at FF +9.6 ps, the ECO top's +792.2 ps and +10.4 ps; the bank's setup at
SS is +7,920.4 ps in shift and +7,878.2 ps in scan enable (`scan_en` into the
enables), hold +5.3 ps at FF. Flat timing passes in all three modes for both
revisions, with `scan_en`'s farthest enable 3,981.0 ps from its pin at SS and
5,387.3 ps of slack, and scan shift simulation passes on both levels (figures
in `runs/shift_constraints.rst`). No violation in the new modes called for an
ECO. `make handoff` collected the views of both revisions with the mended
SDCs.

**Release 1.1 (the top's hold closed before detailed routing, and the area and
power that recovers) ended without a release.** Its last routed attempt,
top-1.1-b, still failed `make hold-compare` (change -28.5 to +22.6 ps) and its
final-stage rounds were never run. That flow stays at 404deb6 (figures and
attempts in `runs/top_clock_route.rst`), and since 5e6b475 main builds release
1.0's top again.

Earlier builds of the same databases: run clean-1 (33746e2, three commands
in one folder: the first stopped in the top's timing round, the second
resumed from the kept rounds, the third ran every step on the finished
build), which release 1.0 named until clean-3, and run clean-2 (59461a5, one
command), in which the ECO top's router was ended by the kernel for want of
memory beside the base top's sign-off; 069899b runs that router beside the
light own checks only, and clean-3 shows it (`runs/clean_rebuild.rst`).

## Targets and results

Base is the top over bank-route-4; ECO is the ECO top over the ECO bank. All
four are what one `make signoff` built from a clean checkout of 069899b (run
clean-3, `runs/clean_rebuild.rst`), byte for byte the databases of run
clean-1; the banks are byte for byte those of bank-route-4 and the first ECO
bank. Run shift-1 built the same layouts again and signed them off under the
release bars in the functional, shift and scan enable modes on 2026-12-28
(`runs/signoff_*_summary.txt`), with every functional figure as clean-3's
(whose summaries are in the history at 316ccaf); the scan modes' figures are
shift-1's. The column "Run, commit" names the run that first gave each figure.

| Target | Requirement | Base | ECO | Run, commit |
|---|---|---|---|---|
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | bank-route-4 (948c953), ECO bank (32456ae); clean-1 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, `[frozen]` logic, clock tree, pins, pin order and outline unchanged | clean-1 |
| Core clock at SS with OCV, bank | 900 MHz (1.111 ns) | +14.0 ps | +6.9 ps | as above |
| Core clock at SS with OCV, top | 900 MHz | +8.2 ps (+11.9 ps at top-final-11, -143.8 ps at top-route-1) | +10.5 ps | as above |
| Hold at FF | no violation | bank +5.3 ps, top +9.6 ps | bank +4.0 ps, top +10.4 ps | as above |
| Scan modes (shift, scan enable) at sign-off | setup and hold in every mode, no violation | top +792.2 ps at SS (recovery from `rst_n`; setup +4,327.7 ps), hold +9.6 ps at FF; bank setup +7,920.4 ps in shift and +7,878.2 ps in scan enable at SS, hold +5.3 ps at FF | top +792.2 ps, +10.4 ps; bank +7,916.8 ps, +7,879.2 ps, +4.0 ps | shift-1 (fa37202) |
| Slew, top | 0.32 ns | no pin over, worst 0.302 ns (12 pins over at top-final-10) | no pin over, worst 0.302 ns | as above |
| Port-register skew, top | 55.6 ps | 43.7 ps SS, 39.8 ps TT, 40.0 ps FF; clock-pin slew 54.0 ps at TT against 60 | 43.7, 39.8, 39.9 ps; 54.0 ps | as above |
| Bank boundary skew (own check) | 50 ps | worst `u_bank2` +43.1 ps at FF; view insertion 0.0 ps from the bank | worst `u_bank2` +44.0 ps at FF; 0.0 ps | `make check-boundary`, `make eco-checks` (clean-1) |
| Flat timing (own check) | no violation | setup +8.2 ps SS, hold +1.6 ps FF (-84.4 ps at top-final-10) | setup +6.9 ps SS (inside the ECO bank, as its own sign-off), hold +1.9 ps FF | `make flat-sta`, `make eco-checks` (clean-1) |
| Static IR drop, top | 2.0% per rail | 1.544% VDD, 1.681% VSS | the same | sign-off `ir` |
| IR sum with the bank (own check) | 3% | 2.345% VDD, 2.474% VSS | the same | `make ir-sum` |
| Scan modes, flat (own check) | every scan link and `scan_en` timed, no violation | shift +792.2 ps setup at SS, +1.6 ps hold at FF; `scan_en` to its farthest enable 3,981.0 ps at SS, 5,387.3 ps of slack | shift +792.2 ps, +1.9 ps; 3,985.9 ps, 5,381.9 ps | `make flat-sta` (shift-1) |
| Scan shift (own check) | every chain | 8 chains of 3,762 to 3,766 flops through the top and banks | 8 chains of 3,762 to 3,770 flops, and the ECO bank alone 8 chains of 679 to 681, the three new flops per bank included | `make scan-shift-top`, `make eco-checks` (clean-1) |
| Four-state reset, gate level (own check) | pass | FOUR_STATE PASS | FOUR_STATE PASS | as above |
| SLVT share (own check) | at most 25% of cells | bank 0.06%, top 0.46%, unit 0.18% | bank 0.47%, top 0.46%, unit 0.47% | `make check-vt` (clean-1) |
| Floorplan (own check) | the plan's targets | bank and top final databases meet all | bank and top final databases meet all | `make check-floorplan-final` (`runs/floorplan_final.txt`) |
| ECO size | at most 2% of each level's cells added or moved | | bank 243 of 27,174 (0.89%), top 5 of 48,712 (0.01%) | `runs/bank_eco.rst`, `runs/clean_rebuild.rst` |
| Top routing | no violation | 0 router violations | 0 router violations | `runs/clean_rebuild.rst` |
| RTL against netlist, equivalence | pass | both pass | both pass | sign-off `rtl`, `equiv` |
| Response throughput | 1,000 beats per 1,000 cycles | `FIGURE rsp_beats_per_kcycle 1000` | 1000 | bench runs `workload` |
| Header to first placement | at most 14 cycles | 11 cycles | 11 cycles | bench runs `latency`, `eco_latency` |
| Restructured loop cycle-identical to the original | every output, every cycle | identical over all runs (`runs/loop_compare.rst`) | identical, 418,033 cycles (`runs/eco_loop_compare.rst`) | c28caa7, 46ba09b |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 90.0% at the top, three survivors | 29 of 30 and 18 of 20 (`runs/eco_bench.rst`) | sign-off `mutants` |
| Bank size | 26,000 cells planned | 22,016 synthesized, 27,174 placed and routed; planned size corrected to 22,000 | 21,387 synthesized | bank-route-4 |
| Top size, own cells | 14,000 cells planned | 31,419 synthesized, 48,712 after routing and the routed rounds; planned size corrected to 31,400, about 157,400 placed cells in the unit against the estimate of about 118,000 | 48,717 | clean-1 (the flow's count, taps and fill aside) |

Figures through the SRAMs rest on their typical-only Liberty and are estimates.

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
model, the constraints of the functional, shift and scan enable modes, both
levels from RTL to signed-off GDS, the bank's abstract, the functional ECO's RTL and bench patches (`eco/`), its
bench runs, mutants and loop comparison, the ECO revision of both levels and
their sign-off, the hand-off views of both revisions (`make handoff`), the
integration guide (`doc/integration.rst`), and these checks of our own, each
with a self test: scan shift simulation, four-state reset simulation, flat
timing across the hierarchy, bank boundary skew and insertion, Vt share and the
IR drop of both levels added. The top's closure since top-route-1 has a record
per class: the return path (`runs/top_return.rst`), the tie nets
(`runs/top_ties.rst`), IR drop (`runs/top_ir.rst`), RTL against netlist and
equivalence (`runs/top_rtl_equiv.rst`), the clock tree, hold and skew
(`runs/top_clock.rst`), the routed ECO rounds and the last setup, slew and
flat timing items (`runs/top_eco_timing.rst`), and the abstract against flat
timing (`runs/bank_abstract.rst`). The ECO top's record is `runs/top_eco.rst`,
for the first ECO top; the rebuild of every level from a clean checkout, with
the figures of the released tops, is `runs/clean_rebuild.rst`.

Open: one row in `signoff/pending`, our own check `hold-compare`. On release
1.0's flow (run shift-1) hold at FF by endpoint moves by -20.1 to +30.7 ps
between the top's global-route stage and its routed, extracted database, 13 of
the 226 worst endpoints by more than the bar of 10 ps (worst slack -73.1 ps
after global route, -71.9 ps after detailed routing), and `make signoff` ends
with that step failed until it passes. Not met with it: the plan's aim that
hold be repaired before detailed routing, so that the routed ECO has only a few
paths left (the routed timing round adds 1,562 cells at release 1.0). Release
1.1, which aimed at both, ended unreleased (see Status).

Not run: a clean `make signoff` of this commit, which rebuilds every level
and signs it off under the release bars (about six and a half hours). Run
shift-1's release-bar sign-offs ran on databases built in one build folder,
whose hashed stage inputs all equal this commit's files but one: the base
top's final stage predates 536b6fc, whose one change to `scripts/flat_sta.sh`
(an input of that stage) leaves the stage's own flat run as it was
(`runs/shift_constraints.rst`).

Fixed at 771e214: from 37309eb on, `eco/tb.patch` did not apply (hunk 2, in a
section of the test plan that 37309eb had edited), so a clean `make signoff`
there would have stopped at the ECO bank's sign-off description. The patch is
rebased, and CI now applies both ECO patches (step `eco-patch`).

Known weaknesses: mutant survivors (the bank's post-stage valid without its
reset, `held_psn[0]` stuck at 0, a segment-table address constant in two
banks; `tb/plan.rst`; in the ECO bank's own draw `error_seen` stuck at 0, which
`make eco-formal` proves to have no visible effect in the ECO top, on the RTL
only and for a bank whose responses are framed by the ingress,
`runs/eco_bench.rst`); the return registers have no fence, since an exclusive
region stopped global placement (GPL-0305); `reset_core` on seeds 3 and 5
and `apb` with `clk` at 9.9 ns run in sign-off as an extra bench, which counts
for coverage and mutants but not for a release, and `apb` from 32 random
power-up states runs only in CI (step `bench-extra`); a register that keeps
its value through reset shows only in those random states whose reset tree
starts asserted (6 of 32 with the dispatch valids kept through reset), and the
four-state check misses it (`tb/plan.rst`, section Known weaknesses); the IR
fix over the banks puts a strap over each bank's middle, where the solver
draws the bank's current (`runs/top_ir.rst`); the credit check's branch for
a late copy that turns out dropped runs only in its self test on an RTL copy
(in CI as step `bench-self`), since the RTL places every late copy that comes
two or more cycles after the repost's header, and so no run on the RTL can
take it (`tb/plan.rst`, section Known weaknesses); the
balance round decided its SLVT swaps before its own reroute; the bank view's
scalar setup values are optimistic on slow inputs, and the top's timing round
corrects them from a flat run of the database it starts from, so the raised
values are those of the slews before the round (pessimistic where the round
sharpened a slew); the slew-fix step reads the SDC before the SPEF, so the
timing figures it prints are not sign-off's (it swaps by slew alone;
`runs/clean_rebuild.rst`); hold is repaired after detailed routing, not before it: the
routed timing round adds 1,562 cells, nearly all hold buffers into the merge
registers, because the clock balance judges arrivals on placement estimates
and on the router's layers the register tree comes 50 to 80 ps earlier while
the merge flops stay (`runs/top_clock.rst`, section Why the routed timing
round adds over 1,500 cells); behind that lie two findings of the next
section there: the global route that the repair at global route times depends
on the corners its session has loaded (the merge gate's chain net ran 22 um on
M2 and M3 with FF alone and 153 um with SS and FF, hold at one merge flop
+21.7 against -101.1 ps), and the router gives the clock layers (M4 to M7)
only to clock nets with no flop on them, so the leaf nets lie 95% on M2 and
M3 while the tree is estimated on M5; neither is fixed on main, which builds
release 1.0's top; release 1.1's flow at 404deb6 fixed both, the upper nets'
layers and a fourth cause, the trunk's wires between the banks
(`runs/top_clock_route.rst`), but its clock stage's one correction from its own
global route overshoots (the merge group 35 ps early at FF on top-1.1-b's
route), and corrections repeated from further routes did not settle; so the
plan's aim of a routed ECO with only a few paths left is not met, and the top's final stage takes four hours at 14
router threads; the bank's placement sets two
inverters' orientations differently from run to run (no effect after the scan
stage, not looked into); the top's margins are thin (+8.2 ps setup, +9.6 ps hold at
sign-off; flat hold +1.6 ps at FF in the base, +1.9 ps in the ECO); capture
must not cross from the APB registers into the core on an edge that both
clocks share, where those paths miss hold by up to 202.8 ps at FF, so a
pattern pulses one clock a capture cycle or masks those flops (integration
guide, Scan), which no check of ours can see; the top's sign-off times each
bank by its view, which has no arc from the bank's `scan_en` pin (written with
`scan_en` held at 0), so `scan_en` into the banks is timed by the bank's own
scan enable mode and by flat timing only; in run shift-1's build folder a
`make handoff` on 2026-12-27 started the ECO top's final stage again although
no hashed input of that stage had changed, and so removed the ECO top's
database; the cause was not found, and the same command in the same folder on
2026-12-28, after the ECO top was rebuilt with the same figures, rebuilt
nothing (make's debug output read).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (lock, design, bench, coverage, mutants), the bench's extra runs and its self test, the ECO patches applied to a copy of the base, the four-state check with its self test, the bank flow through scan stitching with its checks in every mode and their self test, early sign-off of both levels, and the floorplan checks with their self test |
| `make signoff` | both revisions of every level from a clean checkout to GDS, every sign-off under the release bars (`BARS=` for without) and our own checks, with the ECO bank beside the base top and the base top's checks beside the ECO top; one log a step in `build/logs/signoff`; a stopped top final stage resumes at its round; 6 h 21 min in all on 15 cores (run clean-3), 4 h 58 min of it to the base top's GDS |
| `make eco-rtl`, `make eco-bench`, `make eco-loop-compare` | the ECO revision's RTL and bench on a patched copy in `build/eco`, its bench runs and loop comparison |
| `make eco-formal`, `make eco-formal-selftest` | the proof that the ECO bank never reads `error_seen` as 1 on a completion (SymbiYosys, abc pdr), and the same check failing on the base RTL and on an ingress that drops the held syndrome |
| `make eco-bank`, `make eco-top` | the ECO revision of each level from the base's final database |
| `make eco-checks` | our own checks on the ECO revision |
| `make handoff` | the hand-off views of both revisions in `build/handoff` |
| `make final-bank`, `make abstract-bank`, `make final-top` | each level to GDS; the bank's views from its final database |
| `make eco-timing-top` | the timing round alone on the top's final database (`final-top` ends with the clock, split and balance rounds, a flat run listing the bank inputs' setup slack, and the timing round) |
| `make scan-shift-bank`, `make scan-shift-top` | scan shift simulation of the final netlists |
| `make four-state` | four-state reset simulation (`NETLISTS=` for gate level) |
| `make flat-sta` | flat timing of both levels' final netlists and SPEF at SS and FF in the functional, shift and scan enable modes, with `scan_en`'s farthest and nearest enable |
| `make check-boundary check-vt ir-sum` | boundary skew and insertion, Vt share, IR drop of both levels |
| `make check-floorplan-final` | floorplan and scan targets on both levels' final databases |
| `make ci-flow`, `make ci-flow-selftest`, `make check-flow-top` | the names in each mode's SDC and `check_setup` in every mode on the stitched bank (in CI) or top, macros and supplies; the self test sees the old shift SDC fail |
| `make hold-compare`, `make hold-compare-selftest` | hold at FF by endpoint after the top's global-route stage against after its detailed route and extraction, the worst 200 of each within 10 ps; the self test (in CI) sees a moved or missing endpoint, an unparsed line and an empty report fail |
| `scripts/cell_kinds.tcl` | a database's cells by kind (logic, ties, clock, repeaters, hold buffers, macros), and against a reference database the cells added, removed and resized by kind |
| `make -f tb/bench.mk bench` | the testbench on the RTL, with `reset_core` on seeds 3 and 5 as well |
| `make -f tb/bench.mk extra OPT=-O0` | runs outside the sign-off list: `apb` with `clk` at 9.9 ns, just faster than `apb_pclk`, and `apb` from 32 random starts of every register and memory |
| `make -f tb/bench.mk bench-selftest` | the bench on four bad RTL copies: the credit check, and the extra runs on two faults that pass every run of the sign-off list |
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
- `runs/signoff_*_summary.txt`, `runs/make_signoff_summary.txt`: the sign-off summaries of the release
