# PERCALE-CFR

PERCALE-CFR is a four-carrier digital up-converter with two stages of peak
cancellation crest factor reduction, for a base-station transmit ASIC on
sky130_fd_sc_hd. Four carriers of 16-bit I/Q at 10.42 Msps are interpolated
by two, mixed to their offsets by their own NCOs and summed into a
20.83 Msps composite. Two cancellation stages then subtract band-limited
pulses from the composite's peaks. The block runs at 83.33 MHz with seven
SRAMs, and is configured over a 25 MHz register ring.

![Routed block: seven SRAMs in two rows, signal wiring on met1 to met4 in the street between them](doc/layout.png)

The picture is the routed layout of run r20, the release run of 1.3 (met1
to met4 and the SRAMs; the met5 grid is hidden), made by
`scripts/layout_picture.tcl`. The spare islands of the same layout are
marked in `runs/reports/r20_spares.png`.

## Release 1.5 (in progress)

Release 1.5 adds a compact derivative, `percale_cfr_compact`: release 1.4's
function (the frozen RTL with the patches of `eco/mute` applied to a copy,
and that copy's synthesis) laid out in full on an outline sized at 60%
starting utilization (specification section 14, run record
`runs/r22_compact.rst`). Its die is 2,515.74 x 1,270.24 um (3.196 mm2, 23%
less than the block's 4.159 mm2, within the specification's ceiling of
3.21 mm2). It is built by the block's stage scripts from a design
configuration of its own, `flow/design_compact.tcl`, which takes every
value of the block's and sets only those that the outline changes (flow
datasheet, section 6.1), and it has its own sign-off configuration,
`signoff/percale_cfr_compact.toml`, with its locked limits and its own feed
points. Stage 2's delay line moves to the free south slot of column 3, the
ring pins take the north edge over the free north slot, and `clk` enters
the south edge in the channel between columns 2 and 3. The block and the
change build as before, and `make signoff` builds the block's layout and
the derivative's side by side and then signs off all three configurations,
as many side by side as the machine's available memory allows at 22 GB
each (`scripts/signoff_all.sh`; two on 7 cores each and then the third, on
a machine of 15 cores and 47 GB). A layout or own check that fails stops
only what depends on it: the other layouts are still built and every
configuration is still signed off, and the target then fails.

**Not signed off.** Run d26 (run record `runs/r22_compact.rst`, section 7)
built the block, the change and the derivative into an empty build folder
at commit `fa8b6a9`, with the ECO stage's legalization mended (commit
`33766c3`). Its `make signoff` ran the three sign-offs side by side on 5
cores each, and the machine (47 GB) ran out of memory. Run d27 (section 8)
then ran `make signoff` at commit `ec2e06a` on d26's layouts, with the
sign-offs scheduled by memory: the block and the change side by side on 7
cores each, then the derivative, at a peak of 31.48 GB for the whole
target. It gave **SIGNOFF PASS** for the block (30 checks; setup
+0.312 ns, hold +0.024 ns, 102.01 mW, as r21's record) and **SIGNOFF
PASS** for the change (31 checks), and the target failed on the
derivative's sign-off. The derivative has a final layout but fails its
sign-off (**SIGNOFF FAIL** on d26 and d27, 27 checks passed; slack and
electrical failed, and record, which has no row for it): once extracted,
its routed layout is 0.515 ns short of setup at ss and 0.021 ns short of
hold at ff, where the route stage's estimate read +0.330 and +0.085 ns, and the ECO stage's
one round, which met both (+0.048 and +0.056 ns), left 1,463 routing
violations round the halfband filter in the west of the die and was
rejected, so the final database is the routed one. Its `clk` skew over the
register sinks is 1.008 ns at ss and 0.395 ns at ff on the extracted
layout.

The derivative's floorplan was judged at global route over seven trials
(run record r22, section 2). The last one, t7, has a north outer channel of
60 um and a placement density of 0.55, and its global route had no
overflow (229 gcell edges with the block's values), with setup +0.345 ns at
ss against the 0.25 ns band and hold +0.103 ns at ff.

| Target of release 1.5 | Required | Derivative | Release 1.4 (r21) |
|---|---|---|---|
| Die area | at most 3.21e6 um2 | 3,195,573 um2 (2,515.74 x 1,270.24 um) | 4,158,909 um2 |
| Utilization at the floorplan | 60% | 60.00% | 46.00% |
| Placement setup at ss (band 0.70 ns) | met | +0.745 ns (t7, r22) | +0.788 ns |
| Tree setup at ss (band 0.35 ns) | met | +0.379 ns (t7, r22) | +0.429 ns |
| Global-route setup at ss (band 0.25 ns) | met | +0.345 ns (t7, r22) | +0.334 ns |
| Global-route overflow | none | none, 38.6% usage (t7, r22) | none, 24.71% |
| Antenna stage setup at ss / hold at ff | reported | +0.330 / +0.102 ns, 12 nets left for the router (d25) | +0.338 / +0.101 ns (r21, r22) |
| Detailed route, first pass | no violation | 0 at the tenth iteration (d25, d26) | 0 after 6 iterations |
| Setup at ss / hold at ff, extracted before the ECO stage | met | -0.515 / -0.021 ns (d26, missed) | +0.309 / +0.054 ns (d26; +0.312 / +0.054 ns after its SRAM output round, as on r21) |
| ECO round | routed clean | rejected: 1,463 violations (d26) | no round needed |
| Skew of `clk` at ss / ff | 0.50 / 0.25 ns | 1.008 / 0.395 ns extracted (d26, missed); 0.684 / 0.337 ns at the tree stage (t7) | 0.570 / 0.213 ns (r21) |
| Sign-off of the derivative | SIGNOFF PASS | SIGNOFF FAIL (d26, d27): setup -0.5145 ns at ss, 8 of 13,265 endpoints; 6 pins over the slew limit and 16 SRAM outputs over their capacitance limit; no recorded row | not applicable |
| Stage drift, RC correlation of the derivative | measured | not run | as in release 1.4 |
| Block rebuilt from its sources | r21's results | equal to detailed routing (r22) | not applicable |

Open in release 1.5: the derivative's timing and electrical closure, its
`clk` skew (specification section 14.7), the ECO stage's detailed route on
its congested west end, `make compact-check-views`, its stage drift and RC
correlation, then a release run of all three configurations from a fresh
clone and `signoff run --release` on each. With the sign-offs scheduled by
memory, `make signoff` has run to its end only on d26's layouts (d27), not
yet from a fresh clone into an empty build folder: run d28 started one at
commit `ec2e06a` and was stopped in the derivative's detailed routing. Its
databases up to the antenna stage hold d26's content, and the block's final
database equals d26's byte for byte, so the block's final layout from a
fresh clone is the one that d27 signed off (run record r22, section 9). The views rules name
`scripts/pin_table.tcl` as a prerequisite by its date, so a new checkout
over a kept build folder builds the views of all three configurations
again (seen on d27). The route stage's antenna
repair legalizes its diodes without the tie cells' padding, and the ECO
stage frees such diodes only when it runs a round, so the block's final
layout keeps one diode beside a spare tie cell (`ANTENNA_2568` beside
`spare_097_tie2`), with which the block's sign-off passed on d26 and d27. `make ci` passed
in a fresh clone at commit `b11a254` in 36 min (while run d25 shared the
machine), against about 20 min before the derivative's part was added.

## Release 1.4

Release 1.4 adds a transmit mute, `CONTROL[6]` (`MUTE`), which sends zeros
to the DAC interface while the datapath runs on (interface specification,
sections 1, 3.1 and 3.3). It is built in metal alone on release 1.3's
layout from twelve of its spares (specification section 13, run record
`runs/r21_mute.rst`). Release 1.3's RTL, testbench, model and flow stay as
they are, so `make` still builds release 1.3's database, and the change is
a gate list in `eco/mute` that the ECO stage maps onto that database, with
its RTL, model and testbench changes as patches applied to a copy. Its own
sign-off configuration, `signoff/percale_cfr_mute.toml`, has the same
locked limits and a `[frozen]` table. The masks that change are mcon, met1,
via, met2, via2 and met3. Every layer below mcon, and via3, met4, via4 and
met5, are release 1.3's.

Its release run is r21: one `make signoff SIGNOFF_FLAGS=--record` from a
fresh clone of commit `22a470d`, with an empty build folder and the locked
limits and testbench beside it, started once at 14:58 and not touched until
it ended at 18:40. It rebuilt release 1.3's layout from the frozen sources
(the same layout as r20's, run record r21, section 7), built the change on
it, and signed off both configurations: **SIGNOFF PASS** for the base (29
checks) and **SIGNOFF PASS** for the change (30 checks, `frozen` with 0
cells added, removed, resized or moved among them). A review of the
patched testbench at the end of the change found five weaknesses of the
mute test (design review E12 to E16). Its second form mends them and
catches the three hand mutants that the first passed, and `make
eco-mutants` gives each of the 19 mutants in `eco/mute/mutants` its
expected verdict. `signoff run --release` on r21's layout at commit
`59ad2fc`, which holds r21's figures in `runs/signoff.csv` and the second
form of the mute test, gives **SIGNOFF PASS** on both configurations (30
and 31 checks, the record check against r21's figures included). `make
check-views` and `make eco-check-views` pass on r21's views (the abstract
equals release 1.3's). Release 1.4 is commit `1aab52e`, which records
these runs and differs from `59ad2fc` in records and documents only, and
from `22a470d` in the mute test, the hand mutants and their make targets,
records and documents, not in the design or the flow. A release is rebuilt
by a checkout of its commit and `make signoff`.

| Target of release 1.4 | Required | r21 (release 1.4) | Release 1.3 (r20) |
|---|---|---|---|
| Base rebuilt from its sources | the same layout as r20 | the same layout; stage results equal r20's but for 8 bytes in the global-route and antenna databases | not applicable |
| Base configuration | SIGNOFF PASS with its record | PASS (29 checks), and with --release | PASS |
| Change configuration | SIGNOFF PASS | PASS (30 checks), and with --release | not applicable |
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | not applicable |
| Nets routed again | the patch's nets | 33: 22 nets of the change routed and 2 trimmed, the 8 tie nets of its four islands, and one net routed again to make room (specification 13.4) | not applicable |
| Masks changed | mcon to met3 only | mcon, met1, via, met2, via2, met3 (mask report passes) | not applicable |
| Setup at ss / hold at ff, func | slack >= 0 | +0.312 / +0.024 ns; through the new gates at least +4.52 / +0.31 ns | +0.312 / +0.024 ns |
| Setup at ss / hold at ff, shift | slack >= 0 | +4.068 / +0.024 ns | +4.068 / +0.024 ns |
| Clock group / block power on the workload at tt | at most 12.0 / 103.0 mW | 11.35 / 102.01 mW | 11.35 / 102.01 mW |
| Static IR drop | within 3% | 0.27% | 0.27% |
| DRC, LVS, antennas, electrical | clean | clean | clean |
| Scan chains | the new register on a chain, shift passes | chain 5 of 760 with the MUTE flop, shift passes on all nine | 8 of at most 759 and 1 of 191 |
| Coverage, mutants (change configuration) | 90%; 26 of 30 and 14 of 20 | 99.8% lines, 99.5% branches; 100% and 100% | not applicable |
| Skew of `clk` at ss / ff | 0.50 / 0.25 ns | 0.570 (missed) / 0.213 ns | 0.570 (missed) / 0.213 ns |
| Abstract | equal to release 1.3's | equal (`make eco-check-views`) | not applicable |

The change's spares and nets are marked in `runs/reports/r21_change.png`,
the worst path through each new gate is in
`runs/reports/r21_change_paths.txt`, and the mask report is
`runs/reports/r21_mask_diff.txt` (all from run r21).

Open in release 1.4: the skew of `clk` at ss and the RC correlation, as in
release 1.3 (both on the pending list), and the cases that the mute test
does not cover (a `MUTE` write in flight across a reset, a table swap or
busy spare table during a mute, a refused `CONTROL` write; design review,
section 4).

## Release 1.3

Release 1.3 designs spare cells into the layout, so that a functional
change found after the masks are made can be built in metal alone
(specification section 11.5, run record `runs/r18_spares.rst`). The
placement stage (`flow/scripts/spares.tcl`) makes 174 islands after global
placement, scan stitching and the first repair. Each island holds one
`inv_2`, `nand2_2`, `nor2_2`, `a21oi_2`, `o21ai_2`, `xor2_2`, `mux2_2`,
`buf_4` and `sdfrtp_1`, with every input tied low through the island's two
`conb_1` cells and every output open. The islands stand on a diagonal
lattice of 120 um that covers every row of the core, so that the cells that
later stages add are within reach too. The combinational spares and the
tie cells are dont_touch. The spare flip-flops are not, since a dont_touch
flip-flop stops the tree builder, and are held in reset with their clock
tied low, which keeps them off the tree and off every scan chain. The
integration notes (section 13) list every island. `scripts/spare_reach.tcl`
checks the islands on the placed database in CI and on the final one in
`make signoff`. The global-route stage's incremental calls now repeat
`-allow_congestion`, as the antenna stage's do (design review P16), which
doubled the stage's time with the same repair.

Its release run is r20: one `make signoff SIGNOFF_FLAGS=--record` from a
fresh clone of commit `74d7402`, with an empty build folder and the locked
limits and testbench beside it, started once at 04:52 and not touched until
it ended at 07:44. Its sign-off verdict is **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record had nothing to judge, as the run wrote the record).
`signoff run --release` on r20's layout, against that record, also gives
**SIGNOFF PASS** (30 checks, the record included; run record r18, section
6), and `make check-views` passes on its hand-off views. Release 1.3 is
commit `bf8eae4`, which records that run and differs from `74d7402` in
records, documents and two of the project's own scripts (the layout picture
and the spare fault test), not in the flow. Two earlier release runs of this release were stopped by hand
(r18 and r19, run record r18, section 2). The RTL, the testbench and the
limits are release 1.2's.

| Target of release 1.3 | Required | r20 (commit `74d7402`) | Release 1.2 (r17) |
|---|---|---|---|
| Sign-off against the locked limits and testbench | SIGNOFF PASS | PASS | PASS |
| Reach of the spares (Manhattan, cell centres) | every logic cell within 150 um of each function | largest 127.4 um (flip-flop), 95th percentile 116.0 to 116.2 um, 78,209 cells | no spares |
| Spare count | as the specification gives it (section 11.5) | 174 islands, 1,566 spares (174 of each function) and 348 tie cells, 2.4% of the 64,688 logic cells | none |
| Islands by region | reported | street 56, east 38, channels 28, west 16, south 18, north 18 | none |
| Setup at ss / hold at ff | slack >= 0 | +0.312 / +0.024 ns | +0.269 / +0.069 ns |
| Stage guard bands (placement 0.70, tree 0.35, global route 0.25 ns) | met at each stage | +0.788, +0.429, +0.334 | +0.746, +0.431, +0.331 |
| Clock group on the workload at tt | at most 12.0 mW | 11.35 mW | 11.43 mW |
| Block power on the workload at tt | at most 103.0 mW | 102.01 mW | 102.07 mW |
| Leakage of the spares and their tie cells at tt | reported | 0.008 uW of the block's 75.14 uW | none |
| Cell area (without SRAMs) | reported | 657,304 um2, of which spares and ties 18,723 um2 (638,581 without) | 638,435 um2 |
| Utilization after placement | reported | 51.11% (spares 0.46 points) | 50.65% |
| Skew of `clk` at ss / ff, extracted | 0.50 / 0.25 ns | 0.570 (missed) / 0.213 ns | 0.545 (missed) / 0.201 ns |
| Insertion delay of `clk` at ss / ff (mean) | reported | 3.372 / 1.266 ns | 3.372 / 1.266 ns |
| Clock buffers | reported | 285 `clkbuf_16`, 473 `clkbuf_8`, 153 `clkbuf_4`; clock wire 132,574 um (132,847 on r17) | 288 `clkbuf_16`, 474 `clkbuf_8`, 161 `clkbuf_4` |
| Hold buffers (tree, global route, antenna) | reported | 110, 0, 1 | 102, 0, 3 |
| Global-route usage, overflow | reported | 24.71%, none | 24.61%, none |
| Scan chains | spares on none | 8 on `clk` of at most 759 and 1 on `ring_clk` of 191, as on r17; 174 spare flip-flops on none | 8 and 1, same lengths |
| Static IR drop | within 3% | 0.27% on vccd1, 0.26% on vssd1 | 0.27% |

The spare count is 2.4% of the logic cells, more than the usual 1%,
because the reach holds over every row of the core: covering only the cells
of global placement took fewer islands but left repair buffers and SRAM pin
buffers of later stages up to 276 um from a spare (trials t29 and t30, run
record r18, section 2). The `clk` skew at ss stays on the pending list
(`clock_skew`, 0.570 ns against 0.50); the tree stage read 0.530 ns and
extraction added the rest, as on r15 and r17. The rows of the targets table
below that release 1.3 does not change stay r13's.

Open after release 1.3 (run record r18, section 7): the `clk` skew at ss
and the RC correlation stay on the pending list, the worst hold at ff is
+0.024 ns (the scan input of chain 3), no metal-only change has been made
on this base yet, and `make gds` from commit `bf8eae4` had not been run
again (release 1.4 rebuilt it, below).

## Release 1.2

Release 1.2 rebuilds the `clk` tree for power (specification section 11.3,
run records `runs/r15_clock_power.rst` and `runs/r16_release.rst`). Its
release run is r17: one `make signoff SIGNOFF_FLAGS=--record` from a fresh
clone of commit `285f1db`, with an empty build folder and the locked limits
and testbench beside it, started once at 19:12 and not touched until it
ended at 21:59. Its sign-off verdict is **SIGNOFF PASS** (29 checks
passed; frozen, rebuilt, levels, faults and record had nothing to judge, as
the run wrote the record). `signoff run --release` on r17's layout, against
that record, also gives **SIGNOFF PASS** (30 checks, the record included;
run record r16, section 7), and `make check-views` passes on its hand-off
views. Release 1.2 is commit `1cdf133`, which records that run and
differs from `285f1db` in records and documents only. `make gds` in a fresh
clone checked out at `1cdf133` built r17's final database again, byte for
byte (run record r16, section 7).

The breakdown of release 1.1's tree (`scripts/clock_breakdown.tcl`, `make
clock-breakdown`) showed 1,286 `clkbuf_16` with leaves of 6.5 registers,
whose own internal power (9.92 mW) exceeded the switching power of the
whole clock network. The first tree for power (run r15) met both power
targets but failed sign-off on the clock-pin transition at tt and on two
tree nets at ss. The second form, which r17 built, has leaves on `clkbuf_8`
of at most 14 register clock pins within 60 um, held to 0.20 ns at ss on
the placement estimate (about 140 ps at tt at worst), and ends the tree
stage by checking every clock net against its target, making its driver
larger and then splitting the net beside its driver. The tree stage now
brings the timing up to date after each placement estimate: without that,
the timer had kept the transitions from before each edit, which is why the
corrected first form (trial t13) still kept leaves over the target. Run
r16, the first release run of the second form, stopped in the antenna stage
on a router fault, which the stage now routes round (run record r16,
section 5).

| Target of release 1.2 | Required | r17 (commit `285f1db`) | Release 1.1 (r13/r14) |
|---|---|---|---|
| Sign-off against the locked limits and testbench | SIGNOFF PASS | PASS | PASS |
| Clock group on the workload at tt | at most 12.0 mW | 11.43 mW | 17.66 mW |
| Block power on the workload at tt | at most 103.0 mW | 102.07 mW | 108.36 mW |
| Skew of `clk` at ss / ff, extracted | 0.50 / 0.25 ns | 0.545 (missed) / 0.201 ns | 0.551 / 0.221 ns |
| Insertion delay of `clk` at ss / ff (mean) | reported | 3.372 / 1.266 ns | 3.604 / 1.351 ns |
| Clock-pin transition at tt | at most 150 ps | 122.1 ps | 96.9 ps |
| Setup at ss / hold at ff | slack >= 0 | +0.269 / +0.069 ns | +0.436 / +0.075 ns |
| Stage guard bands (tree 0.35, global route 0.25 ns) | met at each stage | +0.431, +0.331 | +0.592, +0.443 |
| Clock buffers | reported | 288 `clkbuf_16`, 474 `clkbuf_8`, 161 `clkbuf_4` | 1,286 `clkbuf_16`, 3 `clkbuf_8` |
| Clock wire, routed | reported | 132,847 um | 136,228 um |
| Hold buffers (tree, global route, antenna) | reported | 102, 0, 3 | 99, 1, 2 |
| Cell area | reported | 638,435 um2 | 655,325 um2 |
| Static IR drop | within 3% | 0.27% | 0.28% |

The `clk` skew at ss stays on the pending list (`clock_skew`, 0.545 ns
against 0.50): the tree stage read 0.519 ns and extraction added the rest,
as on r15 (0.407 to 0.596). The figures of the targets table below are
r13's and stay release 1.1's; the rows that release 1.2 changes are those of
this table.

Open after release 1.2 (design review P16, run record r16, sections 5 and
8): where the router holds no routes after the antenna stage's diode rounds,
release 1.2's antenna stage routes the nets again in full, and on r16's
database that left one net over the antenna ratio after the route stage,
which sign-off would fail; r17 did not take that path. The cause is the
incremental start without `-allow_congestion` after a congested first
route. `main` after `1cdf133` repeats the flag in the antenna stage's
incremental calls and stops where routes are still missing; on r16's
database the route stage then ended with no net over the ratio. No release
run has been made with that change, and the global-route stage's
incremental calls still lack the flag. Release 1.3 takes both (run r20).

Release 1.1 stays buildable from its commit: `git checkout d44b179` and
`make signoff` in a clean checkout rebuild it (run r14 did so).

## Release 1.1

Release 1.1 is commit `d44b179`. It splits the flow from the
block: every value of this block left the reusable part (the Makefile,
`.ci/run`, `flow/platform`, `flow/scripts` and `scripts`) for the block's
own files, which are `design.json`, the design configuration
`flow/design.tcl`, `flow/config.mk`, `flow/floorplan.tcl`, the SDCs and
`tests/`. The flow datasheet (`doc/flow.rst`, sections 5 and 6) lists what
a next block writes. `make ci` now starts with `scripts/check_reuse.py`,
which reads the block's names from its own files and fails where a
reusable file names one of them.

The layout and the figures did not change. Run r14 is one `make signoff`
from a fresh clone of `d44b179`, with an empty build folder and the locked
limits beside it, started once and not touched until it ended
(`runs/r14_release.rst`). Every stage database from synthesis to the final
layout is identical, byte for byte, to the same stage built again from
commit `16e5da6`, except the global-route database, which the same flow does not
reproduce byte for byte (its content, and the next stage's database, are
identical; run record, section 2). Its sign-off verdict is **SIGNOFF PASS**
(30 checks, the record of r13 included), and every figure equals r13's to
the last digit, so the table below holds for both releases. `signoff run
--release` on r14's layout also gives **SIGNOFF PASS** (30 checks). The
hand-off views equal r13's. The two targets on the pending list stay open
as for release 1.0 (below), with no new attempt. `make gds` from commit
`16e5da6` still builds release 1.0: its final database equals r13's byte for
byte.

## Release 1.0

Release 1.0 is commit `16e5da6`. Its layout is that of run r13, built with
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout into an empty
build folder, with the flow and design of commit `f792882` (the release
commit differs from it in records and documents only). Its sign-off
verdict is **SIGNOFF PASS**: 29 checks passed, and frozen, rebuilt,
levels, faults and record had nothing to judge (the record was written by
that run). The figures below are that run's (`runs/r13_release.rst`).
`signoff run --release` on the same layout, against that record, also
gives **SIGNOFF PASS** (30 checks, the record included; run record,
section 6).

Signed off: function and goals, timing in both modes at ss, tt and ff,
electrical, DRC, LVS, antennas, IR drop, power, equivalence, crossings,
gate-level simulation, coverage and mutants, with the project's own checks
(scan shift through every chain, four-state reset simulation, production
cell list, floorplan check, clock figures, bench at 3 and 4 generators).

Open, and on the pending list:
- Requirement 4 (RC correlation): 72.8% of nets within 10% as whole nets,
  56.7% wire only, against 90%, after three recorded attempts
  (`runs/r10_rc_attempts.rst`). The slack figure is met (500 of 500 within
  0.6 ns).
- Clock skew of `clk` (specification section 11.3): 0.551 ns at ss against
  0.50 ns, after three recorded attempts (r10, r11, r13). At ff 0.221 ns
  meets 0.25 ns. Timing and hold are met with it.

Not covered by a check:
- The shift mode is not searched by the sign-off command's crossing check
  (it reports that shift only shifts chains).
- The ECO stage's SRAM output round had nothing to do on r13; it was
  exercised on r11's routed database (run r12).

The design has two pulse generators per stage, the count that the sizing
rule gives once synthesis has counted the block. Its RTL and outline were
frozen at commit `63d3b05`: 62,102 logic cells (64,145 in all), a die of
2,874.08 x 1,447.04 um (4.159 mm2) and a core of 2,853.84 x 1,425.28 um.
Records of the three-generator design (runs r07 to r09) and of the earlier
two-generator runs (r10 to r12) are kept in `runs/`.

## Targets and results

The table gives each target of the requirements against its measured
figure, with the run and commit that measured it. r13 is the release run
of 1.0 (commit `f792882`). r14, the release run of 1.1 (commit `d44b179`),
measured every figure again with the same result.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Main clock, setup at ss 1.60 V 100 C | 12.0 ns, slack >= 0 | +0.436 ns extracted, TNS 0 | r13, `f792882` |
| Hold at ff 1.95 V -40 C | slack >= 0 | +0.075 ns on `clk`, +0.186 ns on `ring_clk` | r13, `f792882` |
| Ring clock 25 MHz, scan shift 25 MHz | slack >= 0 | ring_clk +19.5 ns at ss; shift mode +4.10 ns at ss (reset input), clk +14.5 ns | r13, `f792882` |
| Latency | constant, at most 1,200 cycles | 1,161 cycles, spread 0 | r13 sign-off bench |
| Throughput | one sample every 4 cycles | 4 | r13 sign-off bench |
| Peak to first pulse sample | at most 24 cycles | 24, at 2, 3 and 4 generators | r13 sign-off bench and own checks |
| Size | 38,000 cells planned, ceiling 76,050 logic | 62,102 logic, 64,145 in all at synthesis; 64,555 logic, 115,100 cells in the signed netlist | r13, `f792882` |
| Starting utilization | 46% | 46.00% at the floorplan, 52.29% placed | r13, `f792882` |
| Outline | 2:1, die at most 4.271 mm2 | 2,853.84 x 1,425.28 um core (2.002), die 4.159 mm2 | r13, `f792882` |
| Scan | full scan, chains by clock | 8 chains on `clk` of at most 759, 1 on `ring_clk` of 191, all flushed on the final layout | r13, `f792882` |
| Clock skew (specification) | 0.50 ns at ss, 0.25 ns at ff | 0.551 (missed) and 0.221 ns extracted | r13, `f792882` |
| Stage guard bands | placement 0.70, tree 0.35, global route 0.25 ns | +0.746, +0.592, +0.443; drop to extracted 0.310, 0.156, 0.007 | r13, `f792882` |
| Signal layers | met1 to met4 | met1 to met4, global route without overflow | r13, `f792882` |
| Static IR drop | within 3% per rail | 0.28% on vccd1, 0.27% on vssd1 | r13, `f792882` |
| DRC, LVS | clean | DRC clean, LVS clean | r13, `f792882` |
| Antennas, electrical | clean | 0 antenna violations, no slew, capacitance or fanout miss | r13, `f792882` |
| Power at 83.33 MHz | reported | 108.4 mW on the workload at tt (estimate: SRAMs typical only) | r13, `f792882` |
| RC correlation | 90% of nets within 10%; slack within 5% of period | 72.8% whole net, 56.7% wire only (missed); 500 of 500 endpoints within 0.6 ns | r13, `f792882` |
| Production cells | all on the production list | 115,100 of 115,100 | r13, `f792882` |

## Use

The test command, which CI runs, is

    make ci

It runs the check that the reusable flow names nothing of the block, the
sign-off command's lock, design, bench, coverage and mutant checks, the flow from synthesis through placement, the early sign-off of
the placed database, the model's own checks, the four-state reset
simulation, the floorplan check, the scan shift simulation and the spare
check of the placed database, and then the lock, design and bench checks of
the transmit mute change on its patched sources (`make ci-eco`). `make spare-faults` shows the spare check
failing on a copy of the placed database without one island. `make gds` builds the layout (its last stage, `make eco`, repairs
what extraction still finds on the routed database, SRAM output nets
included), `make views` the hand-off views (GDS,
abstract LEF, Liberty and SPEF at ss, tt and ff, each in its own session,
netlist and SDC), `make check-views` loads them into a fresh session and
compares the timing models with the netlist and SPEF at the ports (run
r13, record `r13_views`), `make check-views-faults` shows that comparison
failing on five bad inputs, and `make signoff` the layout, the views, the project's own
checks on the final layout and the whole sign-off. `make rc-figures` gives
the RC fit, the RC correlation and the stage drift. `make clock-breakdown`
gives the clock trees' buffers, wire, capacitance and power by level on the
signed layout, and `make signoff` runs it at its end.

The transmit mute change of release 1.4 is built on the final database by
its own targets (specification section 13, flow datasheet section 2):
`make eco-sources` and `make eco-synth` apply its patches to a copy and
synthesize it, `make eco-gds` maps its gate list onto spares and routes it
below the held layers, `make eco-views` and `make eco-check-views` build
and check its views, `make eco-masks` reports the GDS layers that it
changes, and `make eco-own-checks` runs the project's own checks on it.
`make signoff` builds the base and the change and signs off both, beside
the derivative's sign-off, as many side by side as the memory allows. `make eco-mask-faults` shows the mask report
failing on a copy of the base's GDS with one cell moved. `make eco-mutants`
runs the hand mutants of `eco/mute/mutants` through the sign-off command's
design and bench checks and compares each verdict with the one expected,
and `make eco-mutant-faults` shows that comparison failing when a mutant
that meets the specification is expected to be caught.

The compact derivative of release 1.5 has targets of its own (flow
datasheet, section 2): `make compact-gds` builds its layout from the
change's patched synthesis with `flow/design_compact.tcl`, `make
compact-views` and `make compact-check-views` build and check its views,
`make compact-power-sources` compares its feed points with its grid, `make
compact-own-checks` runs the project's own checks on its final layout, and
`make compact-rc-figures` gives its stage drift and RC correlation. `make
ci` ends with `make ci-compact`, its lock and design checks, the reuse
check against its configuration, and its floorplan and grid against its
feed points.

A release is rebuilt from its commit: `git checkout COMMIT` in a clean
clone, then `make signoff` (or `make gds` for the layout alone).

The project needs these tools on the path: the `signoff` command (the
project's sign-off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with its built-in slang front end, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, and the sky130A PDK with its SRAM macros in `$PDK_ROOT`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, halfband design, case generator |
| `sim/models/` | simulation models of the SRAMs and the clock gate |
| `flow/` | the block's design configuration (`design.tcl`), the derivative's (`design_compact.tcl`), synthesis configuration, floorplan and constraints |
| `flow/platform/`, `flow/scripts/` | technology set-up and stage scripts, reused by any sky130 block |
| `scripts/` | the project's own checks and figures, reused by any sky130 block |
| `tests/` | generated stimulus and expected data (`cases/`), the reset simulation and the bench at other generator counts |
| `eco/` | patches, gate list and hand mutants of each metal-only change |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
