# Eukelade-RFC

Eukelade-RFC is the reference-frame compressor of an 8K transcoder's
reconstruction loop. It codes every reconstructed sample near-losslessly with a
fixed-weight predictor, an error-bounded quantizer and a sample-adaptive
Golomb-Rice coder, returns the reconstruction that the decoder will make, and
sends the compressed stream out as 128-bit beats. Each lane takes one CTU every
6,144 cycles at 850 MHz. Flat ASAP7 macros come from the same RTL: `eukelade`,
three lanes and six 256x32 SRAMs for 8K50 4:2:0, and `eukelade4`, four lanes
and eight SRAMs for 8K60 4:2:0 with 13% margin. `eukelade4` is released as
`eukelade4_eco` (its base with spare cells, after a metal-only ECO that gives
`smp_ready` a register of its own) and, from release 1.3, as `eukelade4_lp`,
which takes the same slot with gated SRAM clocks and 22% less power.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`. `runs/runs.rst` lists
every run, and `runs/releases.rst` holds the history of earlier releases.

<img src="doc/layout_eukelade4_lp.png" alt="routed layout of eukelade4_lp" width="340">

`eukelade4_lp` (layout LP-9, run S25): SRAM pairs in the west third, sample
pins on the west edge, outputs on the east edge, AHB, clock, reset and scan
pins on the south edge, in release 1.2's slot.

## Targets and results

Figures are from the record runs of release 1.4, one whole sign-off of each
configuration: S21 (`eukelade`), S22 (`eukelade4_eco`) and S25
(`eukelade4_lp`); the base `eukelade4` passed in S24. The `eukelade4_lp`
column saves 22% of the 59.34 mW of `eukelade4_eco` in the same workload. "checks" are the
project's own checks that `make signoff` runs after the sign-off command.

| Target | Specification | `eukelade` | `eukelade4_eco` | `eukelade4_lp` |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, release bars | PASS, record run | PASS, record run | PASS, record run |
| Setup, SS, 5% OCV, 35 ps uncertainty | 1,176 ps, slack >= 0 | +30.8 ps | +28.7 ps | +21.2 ps |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +5.7 / +18.4 ps | +3.9 / +9.9 ps | +7.3 / +6.0 ps |
| Scan shift at 100 MHz, setup at SS | slack >= 0 | +882.9 ps | +872.0 ps | +870.6 ps |
| Throughput, latency | 6,144 cycles a CTU in every run without pauses; fixed, at most 12 cycles | 6,144; 10 | 6,144; 10 | 6,144; 10 |
| Configuration numbers | every trailer names its CTU's configuration in firmware's table | met (bench) | met (bench) | met (bench) |
| Cells | about 50,000 at three lanes; ceiling 100,000 / 140,000 | 61,664 placed | 83,340 placed | 83,240 placed |
| Die area | 25,850 to 26,350 / 33,400 to 35,400 um2 | 26,126.4 um2 | 34,422.8 um2 | 34,422.8 um2, pins and outline of 1.2 |
| Utilization at global placement | 52.5% to 53.5% | **54.11%**, listed | **54.02%**, listed | **54.00%**, listed |
| Loop stage slack, routed, every lane | every stage > 0, spread <= 150 ps | worst 737.9, spread <= 46.4 ps | worst 743.6, spread <= 16.9 ps | worst 731.7, spread <= 24.2 ps |
| Fanout, SLVT share | at most 24 sinks; at most 25% | 24; 7.20% | 24; 5.58% | 24; 5.24% |
| Layers, scan, reset | M1 to M7, reserved tracks free; every chain shifts; no unknown output | met (checks) | met (checks) | met (checks) |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 2.14% / 2.42% | 1.90% / 2.26% | 1.25% / 1.39% |
| Power in the workload | `eukelade4_lp`: at most 50.0 mW | 44.08 mW | 59.34 mW | **46.37 mW** |
| `smp_ready` | from a register | NOR of two registers | register, port buffer (checks) | register, inverter, port buffer (checks) |
| Equivalence | proved | rtl, equiv, proofs | rtl, equiv; patched RTL proved | rtl, equiv, proofs |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 30, 20 of 20; 100% | 30, 18 of 20; 100% | 30, 18 of 20; 100% |

Power, IR drop and SRAM paths are estimates: the SRAM has a typical-only view,
no layout, and counts at the specification's 2 mW.

## Status

Release 1.4 gives every trailer's configuration number one configuration in
firmware's table for any traffic, APPLY rate and AHB reset, keeps 6,144 cycles
a CTU where lanes end 17-beat bursts together, and tables and bounds the W
registers in loop stage 8 (`runs/release_1_4.rst`). Each configuration passed
one whole sign-off run with its record (S21, S22, S24, S25) and the project's
checks, and a fresh clone rebuilds the four final layouts with those runs'
checksums. In S21 and S22 the latency check was run again after its build was
mended. No configuration is signed off while the utilization misses stay
listed.

Open or listed:

- Utilization at the start of global placement is 54.0% to 54.1% at the
  outlines frozen with the RTL, above the band of 52.5% to 53.5% around the
  specification's 53% (`signoff/pending`). At three lanes the specification's
  die area of at most 26,350 um2 allows no die that reaches the band, so that
  limit no longer states the requirement; at four lanes the outline is the
  macro's slot in chip integration.
- The runs of release 1.4 are record runs, not runs under the release bars:
  the sign-off command refuses `--release` with `--record`, and the
  utilization misses stay listed. The faults planted only at a release
  (`latency_13_cycles`, `start_before_scan`, `loop_stage_routed`) were not
  planted. The first record run of the low-power revision, S23, failed on a
  planted fault whose clean copy showed a register with 25 sinks; layout
  LP-9 mends it, and S25 passed.
- The copied registers rest on the rtl check's random cycles, not its proof.
  The ECO's final netlist is proved by sign-off's equiv check only (runs Q1,
  Q2, `runs/spares_eco.rst`).
- Two control mutants survive at four lanes and change no output
  (`runs/mutants_four_lanes.rst`). The SRAM clock gates change no port value, so
  only the power goal shows them (`runs/lowpower.rst`).
- Lane 1 stands farthest from its SRAMs and is the lane tabled stage by stage.

## Releases

- 1.4, commit 08ad7d5 and the records after it (runs S21, S22, S24, S25):
  the configuration numbers, 17-entry beat FIFOs and the W registers in loop
  stage 8, in every configuration; views in `views/` and
  `views/eukelade4_lp/`, with the released pins and outlines. Earlier
  releases are in `runs/releases.rst`.
- 1.3, commit 21dc74f (runs S19, S20): `eukelade4_lp`.
- 1.2, commit 7b5ca1f (run S16): spare cells in `eukelade4` and the ECO
  `eukelade4_eco`, whose views are the released views of `eukelade4`.
- 1.1, commit 9d3a912: `eukelade4`. 1.0, commit 2e264a9: `eukelade`.

## Commands

The test command, which CI runs through `.ci/run`, is `make ci`. Four streams
run side by side: for `eukelade` the model's tests, the sign-off command's
design, bench, mutants and coverage checks, synthesis, placement, the proofs,
the early sign-off run and the floorplan check; for `eukelade4` the same
without mutants and coverage; for `eukelade4_eco` the patched RTL's lock,
design and bench checks; for `eukelade4_lp` its patched RTL, lock, design and
bench checks, synthesis, placement, the proofs, the early run and the
floorplan check. It ends with `N passed, N failed`. A clean clone of commit
b53f513 passed 27 of 27 in 13.1 minutes, with an empty HOME and no other run
on the machine (`runs/release_1_4.rst`). CI leaves to `make signoff` the four-lane
mutants and coverage, the clock trees, routing, the ECO, GDS, views, the whole
sign-off runs and the checks on final layouts.

`make signoff` builds the four configurations from a clean checkout and runs
the sign-off and the project's checks on each (`SIGNOFF_ARGS=--release`;
`SIGNOFF_RECORD` names designs to record). `DESIGN=NAME` selects a
configuration for `make synth`, `pnr-final`, `views`, `checks-final`,
`check-ready`, `sram-slack` or `power-breakdown`. `make patched-rtl` applies
`patches/` to a copy of the frozen `rtl/`, which every configuration builds,
and `make eco-rtl` and `lowpower-rtl` apply `eco/` and `lowpower/` after
them. `build/` is never committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/NAME.toml` counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and the steps they run are listed in `tools/README.rst`. OpenROAD (pictures,
timing and power reports), KLayout, Verilator and Python 3 are used beside
them.
