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
GDS and DEF of the signed-off layout: the SRAM banks and pointer queues, the
egress fences, the cell density, the pins by edge and the M8 and M9 straps.

The picture, the views in `views/` and the figures in the table below are
those of the current layout: a clean run of 44026eb from an empty build
folder, with its three ECO rounds and the port timing ECO of 90e7007.
`make signoff` at b13c604 (signoff run and own checks) gives SIGNOFF OPEN:
28 checks pass, every own check passes, and the one open item is the goal
on the known throughput miss below, which stands in `signoff/pending`. The
head is therefore not signed off (`runs/bank_pick_rank_layout.rst`). Later
commits change records and documents only.

Each bank serves first the link whose queue head holds the oldest reply,
counted in epochs of four stored replies and compared in the cycle that
uses the order, and on equal ages the link whose queue held more replies,
so that links that fell behind by different amounts merge again
(`doc/plan.rst`, Pipeline; `runs/bank_pick_order.rst`,
`runs/bank_pick_rank.rst`). `in_ready` asks for one line and one queue
entry for the next two beats, and each queue admits 65 replies, so that the
head of a full queue whose link every reply names and the write keep to
different bank pairs (`runs/ingress_ready_lock.rst`). The throughput
target after unequal pauses is missed in one known case: one generated draw
of 500 with masks of every link but 5 locks the write and a full queue's
head for about 1,300 cycles and gives 0.9981 beats per cycle
(`doc/design_review.rst`, row W2).
The hand-off constraints come in one file per mode and corner, each
with that corner's mean clock arrival (`doc/integration.rst`, Hand-off
views).

The ECO rounds swap the weak drivers of the nets near the slew limit for
their SLVT twins, cut the crossbar nets over 95% of the limit with
repeaters no more than 35 um apart, buffer the outputs whose wire takes
more than 11 ps at FF, repair hold with a 3 ps margin and the reset pins'
test-mode hold with 2 ps, and route the changed nets again. The second round
repairs what the first left on its own extraction, and the third what the
second left. A round before the last may leave up to 10 router markers,
whose nets the next round routes again. The port timing ECO (`flow/eco_port_timing.tcl`) then moves
the clock pins of port registers clocked over 38 ps from the mean, and of
clock pins over 58 ps of slew at SS, to nearby leaves, buffers the outputs
whose wire takes over 9.8 ps at FF, moves the cell nearest each router
marker that the rounds left by 8 sites, gives the wide nets of a moved cell
a copy of their driver for the far half of their loads, repairs the hold
that the changes cost and routes the changed nets.

The RTL was frozen at commit e03ce0a. The changes after the freeze and their
reasons are listed in `doc/plan.rst` (RTL freeze).

## Targets and results

Figures of the current layout: the clean run of 44026eb with its three ECO
rounds and the port timing ECO of 90e7007, measured by `make signoff` at
b13c604 (`runs/bank_pick_rank_layout.rst`, `runs/signoff.csv`). Other
layouts are in `runs/runs.rst`.

| Target | Limit | Layout of 44026eb (b13c604) |
|---|---|---|
| Sustained ingress throughput | 1.0 beat per cycle | 1.0000 (`test=workload`) |
| Throughput after unequal link pauses | 1.0 beat per cycle | 1.0000 in every window of `test=merge`: ten 4,000-cycle windows from 1,000 cycles after the release under uniform, six-to-eight and all-eight masks; from 4,000 to 20,000 cycles after the release, four windows under six-to-eight (two hold patterns), uniform and all-eight masks, the all-eight lock window and 25 generated draws (a sparse link after a core reset, every link but 5 with 1% of the replies leaving out one more, a head held past 63 epochs, holds of 20 to 420 cycles on every link), 11 of which fall short on the RTL before the rank; masks of every link but 5 from 1,000 to 17,000 cycles; the held-link and sparse-link windows. Missed in one known draw: 0.9981, measured by the lines run (`+known_miss`), its goal open in `signoff/pending` (review row W2) |
| Latency, ingress beat to first egress beat | 8 cycles | 5 cycles (`test=workload`) |
| Setup with 5% OCV, func, SS / TT / FF | 0 ps | +8.37 / +100.6 / +140.4 ps; worst path the output eg_valid[2] at SS |
| Hold at SS, TT and FF | 0 ps | +7.55 / +8.39 / +3.30 ps (shift +3.10 ps at FF) |
| Slew | 320 ps | 0 pins over; worst 319.1 ps at SS |
| Clock pin slew at TT | 60 ps | 29.1 ps |
| Port registers' clock offset from the mean | 46.85 ps | 30.3 / 30.3 / 30.6 ps at SS / TT / FF |
| DRC, LVS, routing | clean | pass (258 rules); 0 router markers |
| Placed instances | about 48,000 (within 10%) | 52,249 (+8.9%) |
| Static IR drop (estimate) | 3% per rail | VDD 1.904%, VSS 1.472% |
| Die area | 29,100 um2 | 29,042 um2 (214.272 x 135.54 um) |
| Workload power at TT (estimate) | no limit | 85.14 mW, 55.03 mW of it the macros' |
| Timing abstract against flat timing | 1% or 2 ps | worst 2.39 / 2.14 / 2.01 ps at SS / TT / FF |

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
| `make own-checks` | the project's own checks: approved cells and SLVT share, floorplan and scan targets, placed size, scan shift simulation, four-state simulation, the timing abstract against flat timing, each with its bad-input run |
| `make port-clock-arrival` | the clock arrival at the port registers per corner, for the integration notes |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off and the project's own checks |

## Documents

- `doc/plan.rst`: the specification's structure, pipeline, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/floorplan.rst`: floorplan, pins, power grid and their derivation
- `doc/design_review.rst`: review findings with their fixes and tests
- `doc/model_check.rst`: the protocol model check
- `doc/verification.rst`: testbench runs, coverage, mutants and the project checks
- `doc/integration.rst`: integration notes for the slice (views, pins, clocks, port budgets, resets, scan, power, keep-outs)
- `views/`: the LEF abstract and the Liberty timing abstract at SS, TT and FF, written by `make views` (`mk/views.mk`) from the final layout; the committed files are those of the signed-off layout, and `make check-abstract` compares the built ones with flat timing (`runs/abstract_check.rst`)
- `runs/`: the table of runs and a record of each run that decided something
