# Valerian-RRU

Valerian-RRU is the read-response placement and retirement unit of a 400G RDMA
NIC. It writes each out-of-order read-response payload at its host buffer offset
and retires each read request, in order within its send-queue class, once all of
its segments have landed. It is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C,
as four hardened banks (`rru_bank`) under a top (`rru_top`) with 27 SRAM macros.

![rru_top after placement: banks and SRAMs dark grey, retire unit red, egress green, register block brown, keep-out pink](runs/rru_top_place.png)

**Status: both levels placed at full size, with timing met at SS before the
clock tree, and the bank through its clock tree and global route. Nothing is
signed off.** Detailed routing, GDS and the whole sign-off run are the next step.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS with OCV, bank | 900 MHz (1.111 ns) | WNS +131.0 ps, TNS 0, after placement with ideal clocks | bank-place-1, c79702f |
| Core clock at SS with OCV, top | 900 MHz (1.111 ns) | WNS +52.5 ps, TNS 0, after placement with ideal clocks | top-place-2, 67dcac4 |
| Core clock at SS with OCV, bank after clock tree and global route | 900 MHz | WNS +38.7 ps, TNS 0; no overflow | bank-grt-1, 2bca2eb |
| Hold at FF | no violation | -9.7 ps at the top, +2.0 ps at the bank, before the clock tree and hold repair | same runs |
| Response throughput | 1,000 beats per 1,000 cycles | `FIGURE rsp_beats_per_kcycle 1000` | bench run `workload`, sign-off function check, 4792c0e |
| Header to first placement | at most 14 cycles | `FIGURE header_latency_cycles 10` | bench run `latency`, same run |
| Restructured loop cycle-identical to the original | every output, every cycle | identical over all twelve bench runs | `runs/loop_compare.rst` |
| Bank size | 26,000 cells planned | 22,020 synthesized, 24,462 placed; planned size corrected to 22,000 | bank-place-1 |
| Top size, own cells | 14,000 cells planned | 23,754 synthesized; planned size to be corrected (the plan gives 21,500 from the first synthesis) | top-place-2 |
| SLVT share | at most 25% of cells | 0% (SLVT kept for repair after the clock tree) | both placement runs |
| Static IR drop | under 3% per rail | not run | |
| Sign-off | SIGNOFF PASS at every level | function checks only: lock, design, bench and mutants pass at both levels; early sign-off passes | CI |

Figures through the SRAMs rest on their typical-only Liberty and are estimates.

## What is closed and what is open

Closed: the interface specification and design plan, the review table, both
Murphi models (`make model`), the RTL of both levels with both loop versions, the
testbench with its reference model, constraints of both modes at both levels, the
flow through placement at both levels with the bank's abstract, and the CI checks.

Open:
- The bank's detailed route, fill, GDS and views from its routed database (the
  stages exist; the first run had not finished), the top's scan stitching,
  clock tree and routing, and the whole sign-off run at each level. The bank's
  clock tree has 218 ps of skew and hold at FF is -2.0 ps after repair.
- Power, IR drop and the top's feed points.
- Synthesis merges the reset tree's fan-out registers, the four bank resets
  among them, into one flop.
- The loop cluster's whitespace for the ECO is not reserved yet; the first try
  (placement padding on the row flops) had no effect.
- The retire unit sits in the north band, not at the north end of the east
  region as planned.
- Mutants: both levels pass the bars (sign-off function check at commit 4792c0e). The new
  reset test caught bank 0's reset stuck inactive. Still alive: the bank's post
  stage valid not cleared by reset, which needs a test that resets the core while
  a post is inside a bank and then checks that its tag is stale; and three that
  reach no output at all, for reasons given in `tb/plan.rst` (a bit of the
  ingress's held PSN after the first beat, a constant in the segment table's
  macro-1 write address select, and one write enable of a segment table slot
  that no post beat uses).
- The bank's detailed route had 5,245 router violations after four iterations
  when it was stopped; the global route's layer adjustment of 0.10 probably
  overfills the north band above the SRAMs. Hold repair after the clock tree
  added 4,715 buffers, about 15% of the bank's cells, and the cause is not found.
- Coverage is not measured yet; it joins CI at RTL freeze.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels with mutants, the bank flow through global placement with its checks, early sign-off of both levels, and the floorplan checks with their self test |
| `make -f tb/bench.mk bench` | the testbench on the RTL, every run |
| `scripts/loop_compare.sh` | every bench run on both loop versions, every output compared in every cycle |
| `make model` | the two Murphi models, outside CI (needs the Debian package `rumur`) |
| `make place-bank`, `make abstract-bank`, `make place-top` | each level through placement |

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `.ci/run` checks that
they are present and installs the Debian packages it uses.

## Documents

- `doc/plan.rst`: the design plan, with pipeline, floorplan, clocking and budgets
- `doc/interface.rst`: the interface specification, ports and registers
- `doc/design_review.rst`: the review table
- `doc/models.rst`: the protocol models and what they found
- `tb/plan.rst`: the test plan
- `runs/runs.rst`: the run table, with a record of each run that decided something
