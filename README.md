# Shader instruction cache

The shared instruction cache, with address translation, of one GPU cluster:
eight shader cores fetch 16-byte blocks by virtual address and ASID from a
32 KB, 4-way, virtually tagged cache of four address-interleaved banks. Misses
are translated by a 16-entry TLB and two page walkers with a walk cache, lines
are read from the cluster L2, and faulting fetches are parked until the driver
replays them over an AHB-Lite slave. The block is built in ASAP7 at 850 MHz in
two levels: the partition `icache_bank`, placed four times, and the top
`icache`, with 26 SRAM macros in all.

![The routed top: cells, the four partitions, the walk-cache and replay-queue macros at the east end, and the clock nets, without the supply grid (run r32)](runs/images/r32_icache_overview.png)

## The design laid out again (run r32)

The RTL holds the invalidation-done interrupt of release 1.1 and the mends of
five defects found by tests at the ports:

- A line entry holds its way locked only from allocation until its miss's
  translation answers, and again from before its miss is sent once more, so
  misses that wait for a walk, a walker or replay-queue space never keep
  another core's miss out of a set. A lookup that starts a walk answers
  `WALK`, and a finished walk fills the TLB and sends its entry's miss again.
- An invalidation ends while line entries of its ASID crowd two sets of a
  bank. A waiting entry is marked displaced, and writes its way invalid again
  before it is sent once more, only when another entry has written a valid
  line into that way, so entries that lock their ways again after a retry
  make no victim writes. The bank's own slots go to fill beats, tag writes,
  sweep writes, sweep reads and victim writes in that order, and a sweep read
  waits for the one before it, so the tag sweep that an invalidation waits for
  is never held off by waiting entries.
- Retried misses are sent, and waiting entries lock their ways again, oldest
  first.
- `IRQ_STATUS` bit 0 stays set while the replay queue holds an entry, so a fault
  parked during the driver's round keeps `ahb_irq` high.
- The assertion `a_merge_kept` allows a merge in the cycle of a `PARKED` free,
  which takes the merging target with it.

Both levels were laid out again from this RTL and signed off by the sign-off
tool in run r32 ([runs/r29_r32_crowded_invalidation.rst](runs/r29_r32_crowded_invalidation.rst)):
`make signoff SIGNOFF_FLAGS=--record` in a clean clone at commit `5b16248`,
on a build folder that held the partition of run r29 and the top laid out at
that commit. A clean clone at `5b16248` with an empty `build/` gave the same
DEF files of both levels (`c7abeda9`, `cc4c10e9`). The partition's whole run
ends SIGNOFF PASS with 29 checks passed. The top's ends SIGNOFF FAIL with 29
passed and one failed item, a reset port without a buffer, which stands in
`signoff/pending` (see Targets and results). The record in
`runs/signoff.csv` was renewed by that run. The skew over both levels
(90.9 ps at SS) and the clock trunk layers meet their limits. The two checks
of timing views fail, as before, and stand in `signoff/pending`. The top now delays each
partition's clock by two buffers, since the mended partition's tree has a
late tail that drew the top's registers later ([doc/flow.rst](doc/flow.rst),
Clock tree of the top). The runs before it are r29 to r31, in the same
record, and r28 ([runs/r28_clock_trunk_record.rst](runs/r28_clock_trunk_record.rst)). The interrupt's
ECO of release 1.1 is no longer built: its files stay in `eco/inv_done_irq/`
and run at commit `3469137`.

## Release 1.1

Release 1.1 adds the invalidation-done interrupt: `IRQ_STATUS` bit 2 is set
when an invalidation ends, `IRQ_ENABLE` bit 2 lets it through to `ahb_irq`,
and `ID` reads 0x1CAC_0110, whose bits 7:4 give the revision. It was made as an
ECO on the routed, filled top of release 1.0.1, whose RTL, testbench,
constraints and scripts stayed as they were, and the partition did not change. The
method, the targets and their derivation are in
[doc/eco.rst](doc/eco.rst), and the outcome wherever the interrupt's events
meet in [doc/interface.rst](doc/interface.rst).

Release 1.1 is the commit that declares it, with the layouts of run r21
([runs/r21_release.rst](runs/r21_release.rst)): `make signoff
SIGNOFF_FLAGS=--release` in a clean clone at commit `2399b57` with an empty
`build/`, from start to end. Both levels of release 1.0.1 were rebuilt to the
same layouts (DEF hashes `f2fde40d` and `6f610777`) and the change was made on
the top (DEF `ecf3ec70`). The sign-off tool signs off all three configurations under the release bars:
the partition, the top of release 1.0.1, and the changed top under its own
configuration with its `[frozen]` table and goals. Every figure agrees with
its record in `runs/signoff.csv`. The make run took 2 hours 40 minutes.
Run r22 ([runs/r22_release_repeat.rst](runs/r22_release_repeat.rst))
repeated that run on a replaced machine at commit `a259073`: the same three DEF
files, the same sign-off figures and own-check results, in 2 hours 54 minutes.

| Target of the change | Limit | Measured (r21) | Source | Status |
|---|---|---|---|---|
| cells added | at most 100 | 46 (43 logic cells, 3 scan flops) | sign-off goal | met |
| cells removed | at most 50 | 23 | sign-off goal | met |
| cells moved | none | none: `frozen` placement and clock tree count no change beyond the removed cells and new flops | sign-off | met |
| nets rerouted | at most 500 | 201 | sign-off goal | met |
| setup and hold, top, both modes | not negative | +72.7 ps SS, +22.1 ps FF (r17 +72.7, +22.1) | sign-off | met |
| skew and insertion over both levels | 100 ps, 600 ps | 97.6 ps, 499.7 ps at SS (as r17) | own check | met |
| flat timing | not negative | +64.8 ps SS setup, +13.9 ps FF hold (as r17) | own check | met |
| top and stacked drop | 1.5%, 2.5% | 0.55% VDD, 0.57% VSS; 1.15% stacked (as r17) | sign-off, own check | met |
| power, whole block | none | 154.56 mW (154.55 in r17) | sign-off | recorded |
| scan shift | every chain | all 11 chains; the new flops joined chain 2 (4,264 to 4,267 flops) | own check | met |
| SLVT share, reserved tracks, trunk layers, padding | as release 1.0.1 | 9.0% top; 0 DFM violations | own checks | met |
| bench, coverage, gate-level simulation, `equiv`, `rtl`, DRC, LVS, levels | pass | pass | sign-off | met |
| mutants | 85% all, 70% control | 28 of 30, 19 of 20; survivors 21, 27, 105 | sign-off | met |
| release run | within 5 hours | 2 hours 40 minutes | make run, r21 | met |

The change takes about 4.5 minutes from the database of release 1.0.1 to GDS
(netlist comparison 1.5, layout stage 0.9 with its reports, stream 2), against
about 7 for the whole top (synthesis, 5 minutes from floorplan to the filled
layout, stream 2), both on eight threads with other runs beside them (r18).

The change's scripts, patches and sign-off configuration stay in
`eco/inv_done_irq/`, outside the build and CI. They run at commit `3469137`,
where the Makefile includes `eco/inv_done_irq/eco.mk` and the configuration is
`signoff/icache_inv_irq.toml`.


## Release 1.0.1

Release 1.0.1 is the commit that declares it, with the layouts of run r17
([runs/r17_release.rst](runs/r17_release.rst)): `make signoff
SIGNOFF_FLAGS=--release` in a clean clone with an empty `build/`, whose top
was signed off at commit `f46b08e`. The sign-off
tool signs off both levels: its whole runs end SIGNOFF PASS under the release
bars at `icache_bank` and at `icache`, and every figure agrees with its record
in `runs/signoff.csv`, renewed from run r16. Two of the project's own checks
fail and stand in `signoff/pending`. The partition's views are up to 1.4 ps
optimistic at 4 of 8,928 pin checks, from an output stage that their NLDM
tables cannot express (a current-source view could, but neither the kit's
libraries nor the timing model writer have one). The top's own views are optimistic at 3 of 1,784 ports: two
reset ports bounded without clock latency, which a view cannot express, and
2.5 ps of hold at one fetch address bit, which was not traced. `make handoff` builds the files for chip integration of both levels into
`build/handoff/` (see [doc/integration.rst](doc/integration.rst) and
[doc/dfm.rst](doc/dfm.rst)).

Changes since release 1.0:

- The partition's timing views, and the top's, are written from an extraction
  equal to the sign-off tool's, since the router's own extraction reads 9.5%
  more capacitance at the partition and made the views up to 16.2 ps
  optimistic ([runs/r16_views_record.rst](runs/r16_views_record.rst)).
- The views' early tables are indexed for the edge as it reaches the loads,
  which a driven pin at the top sees, and the partition view check gives its
  two sessions the same port budgets.
- A new own check times the top's hand-off views against flat timing port by
  port.
- The top was laid out again on the corrected views. Its clock tree keeps the
  skew over both levels under 100 ps with the tree's root buffer beside the
  clock pin, long inner clock nets on double spacing, and a partition delay of
  one BUFx2. Its hold margin is 20 ps, which costs 5,840 more hold buffers.
- The sign-off record was renewed, and the documents were brought to the runs
  that they describe, with one count of cells at synthesis.

Release 1.0 is commit `1e288a0`, with the layouts of run r14. Nothing in this
release changes that commit.

## Targets and results

The figures come from run r32 ([runs/r29_r32_crowded_invalidation.rst](runs/r29_r32_crowded_invalidation.rst)):
the sign-off tool's whole runs of both levels, made by `make signoff
SIGNOFF_FLAGS=--record` in a clean clone, and the project's own checks on the
netlists and parasitics of that run. Macro timing and power rest on the kits'
typical-only SRAM views, so every slack and drop is an estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| `gpu_clk` setup, partition, SS | 1.176 ns | +14.5 ps (register to register; +35.4 ps at an output port) | sign-off, r32 | met |
| hold, partition, FF | 8 ps uncertainty | +12.3 ps | sign-off, r32 | met |
| setup, top with partition views, SS | 1.176 ns | +16.2 ps | sign-off, r32 | met |
| hold, top with partition views, FF | 8 ps uncertainty | +21.8 ps | sign-off, r32 | met |
| setup, both levels flat, SS, func | 1.176 ns | +11.3 ps | own flat timing, r32 | met |
| hold, both levels flat, FF | 8 ps uncertainty | +12.3 ps | own flat timing, r32 | met |
| hit latency, idle cache | at most 9 cycles | 8 | bench, `+test=latency`, r32 | met |
| sustained rate, eight cores | at least 3.2 blocks/cycle | 3.505 | bench, `+test=workload`, r32 | met |
| invalidation with one ASID crowding two sets of a bank | `INV_BUSY` falls, every fetch answered | falls 1,242 and 1,292 cycles after the write (bound 3,000); the partition's windows last 160 to 171 cycles (bound 300) | bench, `+test=invalidate`, r32; unit bench, `make unit` at `5b16248` | met |
| partition utilization | 52% | 56.1% placed (58.8% routed, with tree and hold buffers) | own check, r32 | over the target by 4.1 points, inside the check's band of 50% to 60%; the outline is frozen and the mended RTL has more cell area than planned |
| outline | partition at most 12,287 um2, top at most 138,599 um2 | 12,286.8 and 138,598.2 um2 | sign-off, r32 | met |
| channels between partitions | at most 12 um | 8.96 um | own check, r32 | met |
| SLVT share | at most 32% | partition 10.8%, top 10.3% | own check, r32 | met |
| `gpu_clk` skew over both levels | 100 ps | 90.9 ps SS, 70.3 ps TT, 65.2 ps FF | own check, r32 | met |
| `gpu_clk` insertion over both levels | 600 ps | 509.3 ps SS | own check, r32 | met |
| static IR drop, partition | 1.0% | 0.63% VDD, 0.55% VSS | sign-off, r32 | met |
| static IR drop, top | 1.5% | 0.55% VDD, 0.57% VSS at `u_bank0` | sign-off, r32 | met |
| static IR drop, levels stacked | 2.5% | 1.08% VDD, 1.12% VSS at each partition | own check, r32 | met |
| buffer behind every port | every port | the top's `gpu_rst_n` meets logic with no buffer | sign-off, r32 | **missed** |
| reserved tracks | none used | 0 in both levels and the die | own DFM report, r32 | met |
| partition timing views against flat | no pin more than 1 ps optimistic | 17 of 8,928 pin checks, setup up to 2.8 ps at SS (`u_bank0/miss_tag[22]`) | own check, r32 | **missed** |
| top timing views against flat | no port more than 1 ps optimistic | 3 of 1,784 ports: setup at `gpu_rst_n` and `fab_rst_n`, which a view cannot bound without clock latency, and hold at `fetch_req_valid[0]`, 1.3 ps at FF | own check, r32 | **missed** |
| clock trunk layers | M5-M6 in partition, M6-M7 at top | 0 in both levels and the die | own DFM report, r32 | met |
| padding of cells with five or more signal pins | every cell | 0 misses in both levels and the die | own DFM report, r32 | met |
| line and branch coverage | 90% | partition 100% lines, 99.2% branches; top 99.5% and 98.7% | sign-off, r32 | met |
| mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off, r32 | met |
| mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off, r32 | met |
| gate-level simulation | every run from four starts | passes at both levels | sign-off, r32 | met |
| scan shift through every chain | every chain | all 11 chains (2 in the partition, 9 at the top, up to 4,489 flops) | own check, r32 | met |
| cells | about 23,000 per partition, 18,000 top | 24,385 per partition (17 line entries, 64 targets), 22,713 top, at synthesis, macros aside | sign-off, r32 | both over the plan, under the ceilings of 46,000 and 36,000 |

The partition's whole run of r32 ends SIGNOFF PASS with 29 checks passed. The
top's ends SIGNOFF FAIL with 29 checks passed and one failed: its
`electrical` check finds `gpu_rst_n` driving an inverter and the two reset
synchronizer flops with no buffer behind the port. The timing repair of the
top's clock-tree stage removed that buffer, and nothing put it back; the row
stands in `signoff/pending`, so the top's run now reads SIGNOFF OPEN, and the
fix (a buffer kept or restored behind every input port, or an ECO on the
routed top) and a new whole run of the top remain to be done. Of the
project's own checks, scan shift, flat timing, clock tree, SLVT share, stacked
drop, floorplan and DFM pass, and the two checks of timing views fail and
stand in `signoff/pending` with their causes.

The skew over both levels is 90.9 ps at SS. It runs from the partitions'
output registers that the tree clocks early for their port budgets to the
partitions' latest registers of the sweep unit, since the top now delays each
partition's clock pin by two BUFx2 (52.0 ps). The mended partition's tree
has a late tail, and the top's tree builder, which balances the top's
registers against the partition views' maximum clock tree path, drew the
top's registers 50 ps later in r29, where the skew was 116.4 ps. The
partition's route stage routed two inner nets of its tree again without
double spacing, after they had changed track off M5-M6.

The partition's views are more than 1 ps optimistic at 17 boundary pins, by
up to 2.8 ps, because the views are written as NLDM tables, which give an
output's delay and slew against a lumped load, and the top's timer rebuilds the
driver's waveform from them. Liberty's current-source (CCS) models could carry
the waveform, but the kit's libraries and the timing model writer give NLDM
only; the timer (OpenSTA) reads CCS tables where a library has them. The top's
own views are optimistic at two reset ports, which the constraints bound
without clock latency and a view cannot, and by 1.3 ps on hold at one fetch
valid input, which was not traced. The integration notes give the margin for
each.

The partition's pool holds 64 targets, one for each fetch that the ports can
have outstanding (design review S7). With 68, as the frozen RTL had, four
targets per bank could never be taken. The partition's mutant check catches 28
of 30, and the two survivors change nothing that the ports can bring about.
Survivor 0 inverts the reset value of target 55's pushed flag, which the miss
that takes the target always clears before the flag is read (assertion
`a_taken_by_miss`). Survivor 16 drops the precedence of the fill event over
parking in target 10's link update, and an entry is never parked in the cycle
of its fill event (`a_event_parked`). Two survivors of an earlier draw went
with the logic they sat in: the replay decode no longer compares bit 2 of a
target's state, which is set for every replayed target (`a_replay_token`), and
the invalidation sweep holds one write in place of a two-place buffer whose
second place was never filled (`a_write_room`).

Each partition draws 34.1 mW (run r32), and sign-off's solver draws the current of each
of its supply pins at the middle of the pin, so the top feeds the middle of
every partition on every free M7 track under a mesh of M8 straps (run r08,
derived in [doc/plan.rst](doc/plan.rst)).

Scan chains are stitched one clock branch at a time, since a hop between two
clock-gate branches loses the common path of the tree and took a hold buffer
nearly every time. The partition's hold buffers fell from 5,831 (r06) to
2,265 (r10), its routed utilization from 66.5% to 54.4%, and its global
route starts from no overflow. The top's fell from 7,491 (r07) to 2,678 (r12),
of which 300 are on scan inputs (5,478 in r07). With the hold margin of 20 ps
that the top has needed since r16, it holds 8,518 (r16 and r17), because the
flow picks the port budgets' reference register among the top's registers and
sign-off among both levels'.

Cell counts are the sign-off tool's (run r32). Both levels together hold
120,253 standard cells at synthesis (22,713 at the top and 24,385 in each
partition, macros aside). The routed netlists hold 48,909 cells at the top and
29,187 in each partition with the tree, hold and repair buffers (fill, taps
and decaps aside; own SLVT check). The top's own logic has about 4,700 cells
more than the 18,000 planned; about 1,100 of them are the port-stage response
registers, which give each response a cycle of its own across the strip.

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

After the freeze the RTL changed for these reasons: the AHB slave holds a
transfer taken in the fabric reset only once the reset is released (gate
simulation of the routed top, named in its commits), and the target pool holds
64 targets (design review S7, named in its commit). The commit of the pool
also makes the replay decode compare only the two state bits that can differ
and the invalidation sweep hold one write. Its message does not give their
reason, which is that the logic they replace could serve no function
(assertions `a_replay_token` and `a_one_write`, from the partition's surviving
mutants). The interrupt of release 1.1 and the five mends at the head of this
file came later, each from a test at the ports that failed before it and is
named in its commits. The tests of the last mend are the crowded rounds of the
top bench's `invalidate` run and the crowded-sets case of the partition's unit
bench.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | targets, levels, clocks, floorplan, power grid, clock tree, hit pipeline |
| [doc/interface.rst](doc/interface.rst) | ports, registers, allocation rule and the outcome wherever requests meet |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | units, partition ports and the buses of the top |
| [doc/eco.rst](doc/eco.rst) | the invalidation-done interrupt of release 1.1, made on the routed top, with its targets |
| [doc/integration.rst](doc/integration.rst) | what the chip needs to place and connect the block, and what the cores, the L2 and the driver must do |
| [doc/dfm.rst](doc/dfm.rst) | DFM compliance of both levels and the die (generated) |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the runs that cover them |
| [doc/models.rst](doc/models.rst) | the protocol models and what they show |
| [doc/flow.rst](doc/flow.rst) | the implementation flow and the derivation of sizes and budgets |
| [runs/runs.rst](runs/runs.rst) | the table of layout runs and a record of each |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
tool's function checks (lock, design, bench, coverage and mutants) at both levels, the
unit benches, the four-state reset check, every bench run with the bound checks
of `tb/icache_checks.sv`, the partition's flow through placement with its
floorplan check and equivalence check, and the early constraint checks of both
levels. It ends with a line `N passed, N failed`.

| Target | Action |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make unit` | the unit benches in `tb/unit/` |
| `make sim TEST=workload` | one run of the top-level testbench |
| `make reset-check` | four-state simulation: no control output unknown after reset |
| `make model` | the protocol models (outside CI) |
| `make icache_bank-place`, `make icache-place` | a level through placement |
| `make bench-checks` | every bench run with the bound checks, which reach inside the design |
| `make signoff` | both levels built to GDS, the sign-off tool's whole run of the partition beside the top's layout and then of the top, the hand-off and the own checks; `SIGNOFF_FLAGS=--record` or `--release` is passed to every run |
| `make checks` | the project's own checks on the signed-off netlists and parasitics |
| `make handoff` | the files for chip integration of both levels, from the routed results, in `build/handoff/` |
| `make check-partition-model` | the partition's timing views against its netlist and parasitics at every boundary pin |
| `make check-partition-model-signoff-rc` | the same comparison with trial views written from the sign-off tool's extraction of the partition |
| `make dfm-doc`, `make integration-figures` | the DFM compliance report and the generated tables of the integration notes |

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). Every file that names those
tools is in `tools/`. Verilator, OpenROAD and KLayout come from the machine's
installation, and `make model` needs the Debian package `rumur`.

`build/` holds every result and is rebuilt from committed files by `make`.
