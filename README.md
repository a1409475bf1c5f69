# Shader instruction cache

The shared instruction cache, with address translation, of one GPU cluster:
eight shader cores fetch 16-byte blocks by virtual address and ASID from a
32 KB, 4-way, virtually tagged cache of four address-interleaved banks. Misses
are translated by a 16-entry TLB and two page walkers with a walk cache, lines
are read from the cluster L2, and faulting fetches are parked until the driver
replays them over an AHB-Lite slave. The block is built in ASAP7 at 850 MHz in
two levels: the partition `icache_bank`, placed four times, and the top
`icache`, with 26 SRAM macros in all.

![The routed icache_bank partition](runs/images/r06_icache_bank_route.png)

## Targets and results

Figures from the commit that carries this table. The partition's come from
the sign-off tool's whole run on the routed partition (run r06 in `runs/`),
the top's from its whole run on the routed top (run r07), and the figures
over both levels from the project's own checks on the netlists and parasitics
of those runs. Macro timing and power rest on the kits' typical-only SRAM
views, so every slack and drop is an estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| `gpu_clk` setup, partition, SS | 1.176 ns | +19.1 ps | sign-off, r06 | met |
| hold, partition, FF | 8 ps uncertainty | +11.1 ps | sign-off, r06 | met |
| setup, top with partition views, SS | 1.176 ns | +35.8 ps | sign-off, r07 | met |
| hold, top with partition views, FF | 8 ps uncertainty | +13.5 ps | sign-off, r07 | met |
| setup, both levels flat, SS, func | 1.176 ns | +36.7 ps | own flat timing, r07 | met |
| hold, both levels flat, FF | 8 ps uncertainty | +8.5 ps | own flat timing, r07 | met |
| hit latency, idle cache | at most 9 cycles | 8 | bench, `+test=latency` | met |
| sustained rate, eight cores | at least 3.2 blocks/cycle | 3.48 | bench, `+test=workload` | met |
| partition utilization | 52% | 53.0% placed (66.5% routed, with tree and hold buffers) | own check and sign-off, r06 | met |
| channels between partitions | at most 12 um | 8.96 um | own check, r07 | met |
| SLVT share | at most 32% | partition 10.6%, top 6.6% | own check, r06 and r07 | met |
| `gpu_clk` skew over both levels | 100 ps | 70.5 ps SS, 43.2 ps FF | own check, r07 | met |
| `gpu_clk` insertion over both levels | 600 ps | 501.9 ps SS | own check, r07 | met |
| static IR drop, partition | 1.0% | 0.63% | sign-off, r06 | met |
| static IR drop, top | 1.5% | 3.96% VDD, 3.93% VSS at the partitions' centres | sign-off, r07 | **missed** |
| static IR drop, levels stacked | 2.5% | 4.15% to 4.52% at the four partitions | own check, r06 and r07 | **missed** |
| reserved tracks | none used | 0 in both levels and the die | own DFM report, r07 | met |
| clock trunk layers | M5-M6 in partition, M6-M7 at top | 2 partition nets, 1 top net (1.0 um on M2) | own DFM report, r07 | **missed** |
| padding of cells with five or more signal pins | every cell | 0 misses in both levels | own DFM report, r07 | met |
| line and branch coverage | 90% | partition 97.4% lines, 96.7% branches; top 98.5%, 97.6% | sign-off, r06 and r07 | met |
| mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | sign-off, r07 | met |
| mutants caught, partition | 26 of 30, 14 of 20 in control | 24 of 30, 20 of 20 | sign-off, r06 | **missed** |
| gate-level simulation | every run from four starts | passes at both levels | sign-off, r06 and r07 | met |
| cells | about 23,000 per partition, 18,000 top | 22,681 per partition at 17 line entries, 22,967 top | synthesis | partition nearest the plan; top over it, under the 36,000 ceiling |

The design is not signed off. The partition's whole run ends SIGNOFF OPEN on
its mutant score alone. The top's ends SIGNOFF FAIL on its static drop, with
its check of the level below open while the partition's run is, and with its
fault check failing on a reset-check recipe that was mended after the run
(the fault check alone then passes, in `build/signoff/icache.faults`). The
open items are listed in `signoff/pending` with their figures and causes.

The top's drop comes from the partitions' own current: their runs now give
each one 33.8 mW, which the earlier runs of the top left out, and the top
reaches their supply pins only through minimum-width M7 groups. Six
partition mutants survive on the draw from the 17-entry netlist, and no state
of the ports reaches them (the pending row gives the reason for each); two
of them cost only targets that are never needed, since the pool holds 68
targets and the ports at most 64 outstanding fetches. Both levels together
hold 113,638 cells. The top's own logic has 22,967 cells against the 18,000
planned; about 1,100 of them are the port-stage response registers, which
give each response a cycle of its own across the strip.

## RTL freeze

The RTL is frozen from the commit that adds this section. Later RTL changes
need a reason from a report, a review or a failing test, named in their
commit. The floorplan gives these outlines (um, lower left and upper right):

| Level | Die | Core |
|---|---|---|
| `icache_bank` | (0, 0) to (129.28, 95.04) | (0.216, 0.27) to (129.06, 94.77) |
| `icache` | (0, 0) to (758.528, 182.72) | (0.216, 0.27) to (758.268, 182.25) |

The partitions stand at x = 110.592, 248.832, 387.072 and 525.312 um, all at
y = 43.20 um, with 8.96 um channels between them. The partition is built with
17 line entries (`MSHR_ENTRIES`) and 64 targets a bank.

After the freeze the RTL changed four times, each with its reason in its
commit: the AHB slave holds a transfer taken in the fabric reset only once the
reset is released (gate simulation of the routed top), the target pool holds
64 targets (design review S7), the replay decode compares only the two state
bits that can differ, and the invalidation sweep holds one write (assertions
`a_replay_token` and `a_one_write`, from the partition's surviving mutants).

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | targets, levels, clocks, floorplan, power grid, clock tree, hit pipeline |
| [doc/interface.rst](doc/interface.rst) | ports, registers, allocation rule and the outcome wherever requests meet |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | units, partition ports and the buses of the top |
| [doc/integration.rst](doc/integration.rst) | what the cores, the L2 and the driver must do |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the runs that cover them |
| [doc/models.rst](doc/models.rst) | the protocol models and what they show |
| [doc/flow.rst](doc/flow.rst) | the implementation flow and the derivation of sizes and budgets |
| [runs/runs.rst](runs/runs.rst) | the table of layout runs and a record of each |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
tool's function checks (lock, design, bench, coverage and mutants) at both levels, the
unit benches, the four-state reset check, the partition's flow through
placement with its floorplan check and equivalence check, and the early
constraint checks of both levels. It ends with a line `N passed, N failed`.

| Target | Action |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make unit` | the unit benches in `tb/unit/` |
| `make sim TEST=workload` | one run of the top-level testbench |
| `make reset-check` | four-state simulation: no control output unknown after reset |
| `make model` | the protocol models (outside CI) |
| `make icache_bank-place`, `make icache-place` | a level through placement |

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). Every file that names those
tools is in `tools/`. Verilator, OpenROAD and KLayout come from the machine's
installation, and `make model` needs the Debian package `rumur`.

`build/` holds every result and is rebuilt from committed files by `make`.
