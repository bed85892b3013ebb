# Kabale-MFE

Kabale-MFE is the multicast reply fan-out engine of one GPU L2 slice. It
accepts 64-byte replies as two 256-bit beats on a valid/ready port, stores each
reply once in a buffer of four single-port 64x256 SRAM banks, and delivers a
copy to every graphics processing cluster named in the reply's 8-bit mask over
eight credit-based egress links. Eight 64x21 SRAM queues keep per-link order,
and a register ring on its own 200 MHz clock sets credit limits and reads event
counters. The block is one flat level, `mfe`, built on ASAP7 with an approved
cell list at 1.067 GHz (0.937 ns).

![Placed layout](runs/mfe_layout.png)

The design is not signed off. It is signed off only when one `make signoff`
run from a clean checkout gives SIGNOFF PASS and the project's own checks pass.

## Targets and results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sustained ingress throughput | 1.0 beat per cycle | 1.000 (`bench_beats_per_cycle`) | RESULT_COMMIT, signoff `--only bench` |
| Latency, ingress beat to first egress beat | 8 cycles | 5 cycles (`bench_latency_cycles`) | RESULT_COMMIT, signoff `--only bench` |
| Core clock | 0.937 ns at SS with OCV | placed WNS -1.3 ps, ideal clocks | 6052893, `runs/place_4_banks.rst` |
| Placed instances | about 48,000 | 46,193 standard cells and 12 macros | 6052893, `runs/place_4_banks.rst` |
| SLVT share | at most 28% | 0.0% (9 cells), placed | 6052893, `runs/place_4_banks.rst` |
| Utilization at the floorplan, aspect | 46%, 1.6:1 | 46%, 1.6:1 (214.27 x 135.54 um die) | 6052893, `doc/floorplan.rst` |
| Hold at SS and FF | 0 ps | not yet measured (no clock tree) | |
| Static IR drop per rail | 3% | not yet measured | |
| DRC, LVS | clean | not yet run | |

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off command, which
judges every result), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout and Python 3, with the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`, which it
installs when missing.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/mfe.toml --only lock,design,bench,coverage,mutants`, the
flow through scan stitching after global placement with the approved-cell and
floorplan checks (each also shown failing on a bad input), and
`signoff run --early` on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run, with the project's SRAM and clock-gate models |
| `make model` | the Murphi protocol models (outside CI) |
| `make place` | synthesis to detailed placement |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off and the project's own checks |

## Documents

- `doc/plan.rst`: the specification's structure, pipeline, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/floorplan.rst`: floorplan, pins, power grid and their derivation
- `doc/design_review.rst`: review findings with their fixes and tests
- `doc/model_check.rst`: the protocol model check
- `runs/`: the table of runs and a record of each run that decided something
