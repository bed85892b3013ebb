# Kabale-MFE

Kabale-MFE is the multicast reply fan-out engine of one GPU L2 slice. It
accepts 64-byte replies as two 256-bit beats on a valid/ready port, stores each
reply once in a buffer of four single-port 64x256 SRAM banks, and delivers a
copy to every graphics processing cluster named in the reply's 8-bit mask over
eight credit-based egress links. Eight 64x21 SRAM queues keep per-link order,
and a register ring on its own 200 MHz clock sets credit limits and reads event
counters. The block is one flat level, `mfe`, built on ASAP7 with an approved
cell list at 1.067 GHz (0.937 ns).

![Routed layout](runs/mfe_routed.png)

The picture is drawn by `flow/picture.py` (`make picture`) from the final
GDS and DEF of the clean-checkout run of commit 43385c2, after its ECO
round: the SRAM banks and pointer queues, the egress fences, the cell
density, the pins by edge and the M8 and M9 straps.

The design is not signed off. The clean-checkout `make signoff` of commit
43385c2 (`runs/signoff_closure.rst`) routed with no router marker and meets
setup and hold at SS, TT and FF in both modes, the port budgets, the
port-register skew, the static drop, LVS and the equivalence checks. Its
sign-off, run again on the same build with the pending list and committed
views of commit 3f6f32f, gives SIGNOFF OPEN: 28 checks pass, and 88
crossbar pins over the 320 ps slew limit at SS (worst 660 ps), 57 at TT and
60 at FF are left. Of the project's own checks, only the timing abstract's
comparison fails, at FF by up to 0.2 ps beyond its bound. Both misses stand
in `signoff/pending` with their causes. The design is signed off only when
one `make signoff` run from a clean checkout gives SIGNOFF PASS and the
project's own checks pass.

The RTL is frozen at commit e03ce0a. Commits d5b9dec, 0580d0a and f0d21f3
changed it after the freeze, for a failing test, for the reset timing to
the egress outputs, and for the reset crossing (see `doc/plan.rst`).

## Release 1.0

Release 1.0 hands over the layout of the clean-checkout run of commit
43385c2 after its ECO round. It is not signed off. The committed views
(`views/`, from commit 3f6f32f) are that layout's, and the sign-off's
`rebuilt` check proves them equal to the built ones. `signoff run --release`
on that build gives SIGNOFF FAIL, on slew alone (`runs/signoff_release.rst`).

Closed: routing and LVS (no marker, no short), setup and hold at every
corner in both modes, output budgets, port-register skew (42.4 ps against
46.85), static drop (VDD 1.890%, VSS 1.587%), equivalence with the
synthesized netlist and with the RTL, gate-level simulation, the reset and
handshake crossings, coverage, mutants, the die-area goal, and the project's
own checks (approved cells, SLVT share, floorplan and scan targets, placed
size, scan shift, four-state simulation, and the timing abstract at SS and
TT).

Open:

- Slew on the crossbar: 88 pins over 320 ps at SS (worst `u_xbar.g2784/B`,
  660 ps), 57 at TT and 60 at FF, in both modes. The global route's
  estimate misses the routed slew of the long select and data nets by more
  than its 20% margin, and three repairs (that margin, a second repair at
  the end of global route, the ECO round's repair on the extracted wires)
  have not closed it. The buffering of these nets is not yet planned by the
  data flow.
- Timing abstract at FF: `make check-abstract` passes at SS and TT and
  fails at FF on 7 clock-to-output arcs of `eg_data[537]`, `[539]`, `[543]`
  and `[544]`, where the abstract is 2.6 to 2.96 ps earlier than flat
  timing (bound 2 ps or 1%). Those outputs leave their inverters 30 to 33 um
  from the pin, and the abstract lumps that wire into the pin's capacitance.

## Targets and results

The first figure column is the recorded sign-off of the clean-checkout
`make signoff` of commit 43385c2 after its ECO round, in both modes at every
corner, with the project's own checks on its final netlist
(`runs/signoff_closure.rst`, `runs/signoff.csv`). The second is the
sign-off of that run's routed layout before its ECO round (`make signoff
ECO=0` on a copy of its build), and the third that of the routed layout of
commit 9276b9f before its ECO round (`runs/route_clock_tree.rst`). Bench
figures come from the sign-off run of the bench.

| Target | Limit | 43385c2, after the ECO round | 43385c2, before the ECO round | 9276b9f, before the ECO round |
|---|---|---|---|---|
| Sustained ingress throughput | 1.0 beat per cycle | 1.000 (`bench_beats_per_cycle`, `test=workload`) | 1.000 | bench passes; gate-level runs fail on `in_ready` |
| Throughput after unequal link pauses | 1.0 beat per cycle | `test=merge` passes | passes | passes |
| Latency, ingress beat to first egress beat | 8 cycles | 5 cycles (`bench_latency_cycles`) | 5 cycles | bench passes |
| Setup at SS with 5% OCV, func | 0 ps | +4.3 ps; outputs +9.2 ps (`eg_valid[2]`) | -0.18 ps on 1 endpoint | -7.5 ps on 9 endpoints |
| Hold at SS, TT and FF | 0 ps | +2.8 ps (SS), +5.6 ps (TT), +3.1 ps (FF), both modes | -5.9 ps (SS), -2.6 ps (TT), -4.2 ps (FF), `in_data[1]` | -1.2 ps (SS), -1.1 ps (FF) |
| Slew | 320 ps | 88 pins over at SS (worst 660 ps), 57 at TT, 60 at FF | 244 at SS (worst 511 ps), 44 at TT, 44 at FF | 449 at SS (worst 643 ps) |
| Port registers' clock skew | 46.85 ps | 42.4 ps at SS (`g_link[3].u_queue.read_ptr_q[1]`) | 42.9 ps | 48.6 ps (over) |
| Static IR drop per rail | 3% | VDD 1.890%, VSS 1.587% | VDD 1.889%, VSS 1.587% | not measured |
| Ports with a buffer | every port | pass | pass | pass |
| DRC | clean | pass (258 rules, 62 of 308 windows); router 0 markers | pass; router 0 markers | pass; router 1 marker |
| LVS, routing | clean | pass | pass | 1 short on M2 |
| RTL equivalence | every register | pass (2 of 28,604 points on random cycles) | pass | `in_ready` and six registers differ |
| Reset and handshake crossings | listed schemes | pass | pass | reset crossing fails |
| Approved cells only | no other cell | check-cells passes on the final netlist | not run | not run |
| SLVT share | at most 28% | 0.9% (465 of 52,114 instances) | not run | not run |
| Utilization at the floorplan, aspect | 46%, 1.6:1 | 1.600 on the frozen 214.27 x 135.54 um die (29,042 um2, goal at most 29,100) | the same | the same |
| Placed instances | about 48,000 (within 10%) | 52,102 standard cells (+8.5%) and 12 macros | 52,006 | 50,573 |
| Scan chains | 15 on `clk`, 1 on `ring_clk` | 16 chains, 8,301 flops; shift simulation passes on the final netlist (9,987 bits) | not run | not run |
| Four-state simulation | no unknown control output | passes (`make xcheck`, 437 edges) | not run | not run |
| Power, workload | | 84.97 mW at TT (estimate: typical-only SRAM views and stated macro power) | 84.94 mW | not measured |

The figures that rest on the SRAMs' typical-only timing views or on the
macros' stated power are estimates.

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
| `make own-checks` | the project's own checks: approved cells and SLVT share, floorplan and scan targets, placed size, scan shift simulation, four-state simulation, each with its bad-input run |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off and the project's own checks |

## Documents

- `doc/plan.rst`: the specification's structure, pipeline, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/floorplan.rst`: floorplan, pins, power grid and their derivation
- `doc/design_review.rst`: review findings with their fixes and tests
- `doc/model_check.rst`: the protocol model check
- `doc/verification.rst`: testbench runs, coverage, mutants and the project checks
- `doc/integration.rst`: integration notes for the slice (views, pins, clocks, port budgets, resets, scan, power, keep-outs)
- `views/`: the LEF abstract and the Liberty timing abstract at SS, TT and FF, written by `make views` (`mk/views.mk`) from the final layout; the committed files are those of the clean run of commit 43385c2, and `make check-abstract` compares the built ones with flat timing (`runs/abstract_check.rst`)
- `runs/`: the table of runs and a record of each run that decided something
