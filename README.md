# ANC block

The active road-noise canceller of the automotive SoC: four accelerometer
references and four cabin microphones at 4 kHz in, two door speakers out,
a zero-latency 1,024-tap FIR on clk_fir (73.728 MHz) adapted in the
background by a delayless subband filtered-error NLMS on clk_core (84 MHz),
with AXI4-Lite registers on clk_cfg (42 MHz), two OCCs and nine kit SRAMs,
in sky130hd. The specification is doc/plan.rst, the port and register
behaviour doc/interface.rst, the integration notes doc/integration.rst and
the review table doc/design_review.rst.

**Status: not signed off.** RTL and bench are complete at full size; the
physical flow has reached global placement only. No layout picture exists yet.

## Test command

`make ci` (called by .ci/run). It runs `signoff run signoff/anc.toml --only
lock,design,bench,coverage,mutants` and the project's own checks (OCC
simulation, four-state simulation, clock-gating test, RAM-init test). The
installed `signoff` command is the project's sign-off and a required tool,
together with Verilator, Icarus, Yosys, OpenROAD, OpenROAD-flow-scripts and
the sky130A kit. Flow targets: `make synth floorplan pdn place cts`.

## Targets against results

Figures from commit of this README; SRAM-based figures are estimates (the
kit's SRAMs have typical-only models).

| Target | Limit | Result | Source |
|---|---|---|---|
| Bench, 9 runs, bit exact to model/anc.py | pass | pass, 23 to 27 s | signoff --only lock,design,bench |
| Coverage of lines and branches | 90% | pass | signoff --only coverage |
| Mutants caught | 26 of 30, 14 of 20 | 24 of 30 before the last bench changes, control passed; open | signoff --only mutants |
| Latency, ch3 to speaker 1 | 140 clk_fir cycles | 137 | FIGURE latency_cycles |
| Adaptation time | 336,000 clk_core cycles | 18,438 (workload run) | FIGURE block_cycles |
| OCC test, both domains | pass | 103 passed, 0 failed | tests/occ |
| Four-state test | no unknown control output | 9 passed | tests/xprop |
| Root gates closed in idle and after samples stop | pass | 32 passed | tests/gating |
| RAMs zero after reset | pass | 37 passed | tests/raminit |
| Starting utilization, 1.3:1 | 46% | 46.0%, core 2,843 x 2,187 um | flow floorplan log |
| Cells as placed | about 38,000 | 90,823 synthesized (flow mapping); units sum 46,273 with area mapping | synthesis |
| Setup, hold, skew, insertion, idle ratio, IR drop, DRC, LVS | requirements section 6 | not yet measured | open |

## Open

- Detailed placement stops on tap cells outside rows (DPL-0033); no clock
  tree, routing, GDS or timing figures yet.
- CI does not yet run the flow through global placement, `signoff --early`
  or the floorplan check script; those targets exist (`make ci-flow`, `make
  early`) but have not been seen to pass.
- Mutants below the bar (signoff/pending); unit benches under tests/unit are
  not in CI and the fir unit bench predates the corrected swap rule.
- The locked planned size (76,000 cells) is twice the requirements' 38,000.
