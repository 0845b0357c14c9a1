# kamacite-ssw

![Routed layout of release 1.3, run signoff-23](runs/routed.png)

`kamacite_ssw` is the self-servo-write engine of a disk drive's servo companion chip, in the IHP SG13G2
PDK, with a 133 MHz sample clock, a write clock of up to 125 MHz and twelve single-port SRAM macros. The
last signed-off build is release 1.3, run `signoff-23`: a clean clone with an empty build folder, taken
from synthesis to the views (section "Release 1.3"). Its write-phase loop converts each step into write
clocks with a five-bit ratio, so the loop locks at any write clock from 50 to 125 MHz (release 1.2's never
locked below about 66 MHz), and its write clock's trunk carries the trunk rule.

Release 1.3 was signed off: `make signoff` on its build ended with "signoff: verdict PASS, own checks
passed, views built", its own sign-off run and the release run `release-9` ended in `SIGNOFF PASS`, and
`signoff/pending` was empty. Its GDS, however, has two SRAM address nets over the antenna ratio once the
gates and wire inside the macros count (238 on Metal3 and 221 on Metal4 against 200, found with the
kit's antenna deck changed so that a driver or diode protects a gate only from the layer that joins it,
run on that GDS outside this project's runs). Sign-off's `antenna` check and the router's read the LEF
and do not see them. The main branch's flow has since put a diode or a tie cell beside every SRAM pin,
widened the channels between facing SRAM rows to hold them, and added that GDS check to `make signoff`
(`make check-antenna-gds`; section "After release 1.3"). Its build `signoff-26` passes that check on
`final.gds`, with no SRAM pin over the ratio, but misses setup by 0.684 ns in `u_burst_demod`'s CORDIC, so
the block as it stands on main is not signed off.

## Targets and results

The table is release 1.3's. Every figure is of `signoff-23` unless another run is named (`runs/index.rst`,
record "The five-bit step conversion and a slot strap: one clean make signoff"). The section "After release
1.3" gives what the main branch's flow has reached since. Timing is at the slow corner with 5% derates and the
specification's uncertainties, except hold, whose worst case is at the fast corner. `release-9` is the
release run on the same build.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Cells (`logic_cells`, planned 31,000) | at most 93,000 (1.5 x 62,000) | 59,410 counted by sign-off at `LANES` = 2 | `release-9` | met |
| Starting utilization | 53% +/- 1.0 (floorplan check) | 53.70% | `signoff-23` (`make check-floorplan`) | met |
| Core outline | 1.4:1 wide; die at most 3,477,000 um2 | 2,177.28 x 1,557.36 um, 1.398:1; die 3,476,783 um2 | `release-9` | met |
| Pin-to-result latency | at most 24 cycles | 23 cycles | `release-9` (bench) | met |
| Wedge throughput, sustained write pass | 100% | 100% | `release-9` (bench) | met |
| Runout residual, revolutions 6 to 8 | at most 2.0% of track pitch | 0.391% | `release-9` (bench) | met |
| Line and branch coverage | 90% each | 97.92% / 96.35% | `release-9` | met |
| Mutants caught | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 | `release-9` | met |
| RTL against netlist, structure, gate-level simulation | every register and macro input | `rtl`, `equiv`, `structure` and `gatesim` pass | `release-9` | met |
| Router violations | none | 0 after the trim stage, whose route cleared the 61 that the route stage and the repair rounds left | `signoff-23` | met |
| Antenna ratio | 200 | none over (`antenna` passes; the patch stage's own check finds none) | `signoff-23`, `release-9` | met |
| Antenna ratio on the GDS, macro gates and wire counted, a driver or diode only from the layer that joins it (`make check-antenna-gds`) | 200 | two SRAM address nets over, 238 (Metal3) and 221 (Metal4), found outside this project's runs; the check was not part of release 1.3's `make signoff` | `signoff-23` | not met; main's flow adds the diodes (section "After release 1.3") |
| LVS | clean | clean | `release-9` | met |
| Setup and hold after routing, both modes, every corner | no violation | setup +0.048 ns (`func`, slow, `sync_detect`'s `history[617]` to `g_sum[50]`); hold +0.108 ns (`shift`, fast, the `wr_nibble[1]` output; `func` +0.113 ns, a BIST address into the template macro) | `release-9` | met |
| Map reads, slow corner | +0.15 ns (plan) | +1.105 ns (TM macro to pin register), +1.281 ns (RM), +1.904 ns and +1.476 ns (bank mux into the read registers); `scripts/map_read_slack.tcl` on sign-off's parasitics | `mapread-23` | met |
| Slew and capacitance | Liberty limits | no pin over; worst slew 0.576 ns at an RM macro's `A_ADDR[4]` against 0.595 ns | `release-9` | met |
| Sign-off routing check | clean | clean | `release-9` | met |
| DRC | clean | clean with the kit's extra rules (`make signoff`'s run, 862 rules) and without them (`release-9`); density not checked | `signoff-23`, `release-9` | met |
| Insertion delay, sample / write clock | 3.0 / 2.7 ns | 1.964 to 2.487 / 1.692 to 1.934 ns (extracted, with the 5% derates) | `signoff-23` | met |
| Skew per domain, SRAM clock pins included | 0.6 ns | 0.524 / 0.242 ns with the 5% derates; 0.302 / 0.061 ns latest minus earliest sink without them | `signoff-23` | met |
| Clock slew | 150 ps | worst 72.6 ps (`clocks` passes) | `release-9` | met |
| Static IR drop at 1.25 times peak | 2% per rail | 0.328% VDD, 0.346% VSS (`make check-power-grid`) | `signoff-23` | met |
| Grid EM at 1.25 times peak power | 0.42 of the LEF DC limit | none over: Metal1 at most 68.9% (VSS, 626.46, 154.98 um) and 68.0% (VDD), every via within 18.7% and Metal5 within 25.0%; the slot's VSS rails, whose piece read 101.1% on `signoff-22`, at most 36% (0.053 mA in sign-off's `ir/VSS.current.csv`) | `signoff-23` | met |
| Clock trunks on the widened rule, current under the same limit | same limit | every piece of both trunks on the trunk rule or widened by the patch stage, but for two short Metal2 pin pieces of `clk_w` at default width (0.5 and 0.7 um, 0.5% of their limit); at most 17.4% of the limit on the sample trunk and 4.2% on the write trunk (`make check-clock-trunk-current` passes) | `signoff-23` | met |
| CI time | 20 minutes | 11 min 52 s on a clean clone with an empty home folder, beside the tree stage of a build | `ci-25` | met |

The project's own checks on the same build (`make signoff`, which ends with "signoff: verdict PASS, own
checks passed, views built"): the floorplan check passes (53.70%) with no row in `signoff/pending`; the
SRAM-pin check passes (12 macros, 2,004 pins, 0 failures); the scan check shifts 9 chains (4,992 shifts)
and reads every bit back; memory BIST ends in both domains after 28,235 and 2,575 cycles with no fail
flag, and with a stuck bit it flags the fault after 23,517 cycles; the reset X-state check finds no unknown
output in 1,245 checks; the clock-tree, power-grid and clock-trunk checks pass. Every view is built and
read back within 4.2 ps of sign-off in both modes at every corner.

## After release 1.3

The main branch's flow puts a diode or a tie cell at every SRAM pin against the antenna faults found on
release 1.3's GDS (record "Antenna diodes at the SRAM pins, and room for them in the channels", `runs/diodes_1.rst`):

- Place stage (commits `5e78bf6`, `d893080`, `ce691df`, `72ce7a1`; `flow/scripts/sram_diodes.tcl`): every
  SRAM input with a net gets a `sg13g2_antennanp` in the first free sites outside the macro's keep-out,
  or, for a tied input, its own tie cell there, and every pin buffer gets a diode beside it (1,164 diodes
  at inputs, 876 tie cells, 432 diodes at pin buffers; the farthest 19.6 um from its pin). Each diode
  follows its pin to any new net that a later step gives it; on a routed block the wires of both nets
  come off and are routed again. The place and patch stages stop when a pin has no diode or tie cell on
  its net within 50 um.
- Floorplan: the channels between facing SRAM rows are 67.56 um, two rows more than release 1.3's 60 um.
  With the diodes in 60 um channels the first global route overflowed 795 times and the detailed router
  stood at 928 violations after 14 iterations (build `signoff-24`, stopped); at 67.56 um the first global
  route overflowed once (trial `diode-3`).
- `make check-antenna-gds` runs the kit's antenna deck, changed so that a driver or diode counts only
  from the layer that joins it, on `final.gds`, and `make signoff` runs it beside its sign-off run. A
  marker of the cumulative metal rule at a ratio of at most 220 against the limit of 200 stands and is
  listed, as the sign-off command's guide to closing allows for this copy of the deck (section
  ihp-sg13g2); any other marker fails.
- The trim stage lists an endpoint under its margin that is not a register's D pin and leaves it to the
  sign-off timing (commit `ab9d42b`); it used to stop on one.

Build `signoff-26` (a clean clone of commit `2621ad8` with an empty build folder, taken on from the trim
stage at `ab9d42b`; record "The SRAM pin diodes through sign-off", `runs/signoff_26.rst`) reached
`final.gds` and `make signoff`:

![Final layout of signoff-26, with the channels two rows wider](runs/signoff_26.png)

| Stage | `signoff-26` | `signoff-23` (release 1.3) |
|---|---|---|
| Placement | 1,164 + 432 diodes and 876 tie cells at the SRAM pins, the farthest 19.6 um away | none |
| Last incremental global route | -1.261 ns on 39 endpoints | 236 gcells of overflow, -11.917 ns (trial `base-24`) |
| Route, extracted | 0 router violations; setup -1.515 ns on 41 endpoints, hold +0.124 ns | 61 router violations; -4.667 ns on 16 endpoints |
| Repair stage, extracted | -0.938 ns on 14 endpoints | -0.671 ns after round 2 |
| Trim stage, extracted | -0.684 ns on 10 endpoints, hold +0.123 ns, sample skew 0.559 ns | met |
| GDS antenna check on `final.gds` | passes: 22 markers in two ordinary gates (`_62417_`, an `sg13g2_mux2_1`, and the output buffer `output35293`) at 200.2 stand; no SRAM pin, pin buffer or gate on an SRAM output has a marker | not run in its build; two SRAM address nets over, 238 and 221 |
| Sign-off (`make signoff`) | `SIGNOFF FAIL`, 27 passed: `slack` fails (setup -0.684 ns; hold +0.087 ns) and `record` on that figure; `drc` with the kit's extra rules, `lvs`, `antenna` and `ir` pass; 59,410 cells, 127.53 mW. Both misses stand in `signoff/pending`. Own checks passed (sample clock skew 0.582 ns against 0.6; worst drop 0.332%), views built and read back within 2.7 ps: "signoff: verdict FAIL, own checks passed, views built" | `SIGNOFF PASS`, own checks passed, views built |

Not done, and open:

- Setup misses by 0.684 ns at the slow corner (sign-off's `slack` check fails on `func`): the paths run from
  `u_burst_demod`'s `gen_cordic[4].rotate_first` through the fifth CORDIC stage's carry chain to
  `gen_cordic[5].rotate_first` and the top bits of `cordic_x[5]` and `cordic_y[5]`. The launch fans out
  through four buffers into an `sg13g2_xor2_1` at 0.51 ns of slew, and the launching register's leaf is
  0.318 ns later than the capturing one's. The repair stage's third round read -0.773 ns before its route
  and -0.938 ns after it. The block on main is therefore not signed off, and `runs/signoff.csv` is still
  release 1.3's record.
- Two ordinary gates read 200.2 against 200 under the strict deck; they stand under the allowance of 220,
  and the flow has no step that takes ordinary nets below 200 on the GDS.

## Release 1.3

Release 1.3 is the build `signoff-23`, from a clean clone with an empty build folder. Every stage ran in
that one folder: synthesis to the trim stage at commit `a04337d`, and the patch and final stages at commit
`7d95bf6`, since the first patch stage stopped on a trunk piece that it could not widen across a notch of
its own net (the commit carries such a piece on to the net's metal). Commit `7d95bf6` changes only the
patch stage's trunk widening, so the stamps of every earlier stage matched it. The record run `record-24`
(`signoff run --only design,bench,size,placement,routing,power,slack,exceptions,constrained --record` on
the final block) then renewed `runs/signoff.csv` (commit `b0142b6`), and `make signoff` at that commit
rebuilt no stage and ran the sign-off, the own checks and the views. Later commits change only records,
documents and tests.

- Sign-off: `make signoff`'s own sign-off run ends in `SIGNOFF PASS kamacite_ssw: 29 passed; not
  applicable: lock, frozen, rebuilt, levels, faults` (its clone did not stand beside the specification's
  lock), with the kit's extra DRC rules run and the record check 18 of 18 against `record-24`. The release
  run, `signoff run signoff/kamacite_ssw.toml --release` on the same build from a clone beside the
  specification's lock (run `release-9`), ends in `SIGNOFF PASS kamacite_ssw: 30 passed; not applicable: frozen, rebuilt, levels,
  faults`, with the lock compared (2 of 2 items) and the record check 18 of 18; it notes that the kit's
  extra DRC rules are not run on a release of over 10,000 cells. A first `make signoff` on the same folder ended with an
  error on the `rtl` check, whose Yosys read had not finished in 60 minutes while that run, a release run
  and their gate-level compiles filled the machine's memory, and a second release run beside the second
  `make signoff` failed the same check after its Yosys read stopped without a log. Those runs were stopped;
  `release-9` ran beside the own checks only (record "The five-bit step conversion and a slot strap: one
  clean make signoff").
- Own checks: every own check passes in `make signoff` itself (the sample clock's skew 0.524 ns, Metal1
  electromigration at 68.9% of its target at worst), which ends with "signoff: verdict PASS, own checks
  passed, views built". Every view was built and read back within 4.2 ps of sign-off.
- Open rows of `signoff/pending`: none.

What changed from release 1.2:

- RTL (commits `a4409fc`, `3f40f23`): `write_phase` scales the step by `R = min(floor(WRITE_CLOCKS /
  (2048 P)), 31)`, the write clocks per sample cycle in 1/32, which a five-cycle division keeps ready
  after each wedge tick, and converts it as `(c R + 16) >>> 5` in one 17 x 6 product (section "RTL
  freeze"). The bench's `write_low` (the loop at 50 MHz) fails on release 1.2's loop and passes now, and
  run `wlow-25` locked at seven write clocks from 50 to 125 MHz.
- Write trunk (commit `a4409fc`): the tree stage gives the write clock's nets from `clk_w` to the tree's
  first branch the `clock_trunk` rule, and the trunk-current check walks both trunks, each at its clock's
  rate.
- Repair stage (commits `ce14f95` to `e2b3d44`): a net on which the resizer stops with RSZ-0074 is set
  `dont_touch` and the command runs again. In `signoff-23` three rounds took the block from -4.667 ns
  after the route to -0.051 ns on 2 endpoints.
- Trim stage (commits `812aaba` to `13fc9c6`, `make trim`): leaves behind the global-route stage's detour
  buffers hang from the buffers' input nets again while the latest sample sink sits behind one, rebuffer
  cells that a buffer drives come off the failing paths, and registers under the setup margin take their
  clock through a delay cell. In `signoff-23` it clocked two `sync_detect` registers (`g_sum[50]` and
  `g_sum[51]`) through a `sg13g2_buf_2`.
- Power grid (commit `a04337d`): the rails of a tapped pair inside a gap beside a macro that reach their
  only stack from under the other net's tapped strap get a strap of their own net (one VSS strap at
  x 1129.09 um in the slot between the south SRAMs).
- Patch stage (commit `7d95bf6`): a widened trunk piece is carried on to its own net's metal where it
  would leave a notch.

An earlier build of this RTL's first conversion, `signoff-22` (commit `13fc9c6`, release run `release-8`,
record "The trim stage: the last setup misses and the sample skew of the new RTL"), started at 54.58%
utilization and had one Metal1 rail piece at 101.1% of the electromigration target. Release 1.3's
conversion and grid mend both.

To build every view of the release from a clean checkout: `make signoff` (or `make final` then `make
views`). The views land in `build/kamacite_ssw/views`, and each is read back by the tool that would use it:

- `kamacite_ssw.gds`: the block's layout with the cells and SRAM macros merged;
- `kamacite_ssw.lef`: the abstract, with pins on their edges and layers, the ten supply taps on TopMetal1
  and obstructions up to TopMetal1, TopMetal2 left free;
- `kamacite_ssw_slow.lib`, `_typ.lib`, `_fast.lib`: timing models, one session a corner, with the clock
  pins' insertion delays;
- `kamacite_ssw.v` and `kamacite_ssw_power.v`: the final netlist without and with supply pins;
- `kamacite_ssw_slow.spef`, `_typ.spef`, `_fast.spef`: parasitics at each corner;
- `kamacite_ssw_func.sdc` and `kamacite_ssw_shift.sdc`: the constraints of each mode as the chip should
  read them.

The read-back of the netlist with each corner's SPEF and the exported SDC must give the sign-off run's
worst setup and hold slack in both modes within 20 ps, or `make views` fails. `doc/integration.rst` says
what each view holds and what the models require of the chip's clocks and inputs.

## Release 1.2

Release 1.2 is commit `0bc533c` for every flow stage, and stays buildable from that commit with `make
signoff`. Release 1.3 supersedes it. Its figures stand in the record "Release 1.2 on the new grid: one clean make signoff".
Its build is `signoff-18`: a clean clone of `0bc533c` with an empty build folder, taken through one `make
signoff` from synthesis to the views. The commit changes the power grid from release 1.2's earlier build
`signoff-17` (commit `dfff7db`): six fill pairs between two tapped pairs in place of three, and rail stacks
of four Via1 columns in place of eight, the grid that trial `grid-23` brought within the Metal1 limit.
Every stage from the power grid on ran again on it.

- Sign-off: `make signoff`'s own sign-off run ends in `SIGNOFF PASS kamacite_ssw: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the specification's lock compared (2 of 2 items), the kit's extra DRC rules run, and the record check 18 of 18 against `runs/signoff.csv` of `record-17`. The release run, `signoff run signoff/kamacite_ssw.toml --release` on the same
  build from a clone beside the specification's lock (run `release-7`), ends in `SIGNOFF PASS kamacite_ssw:
  30 passed; not applicable: frozen, rebuilt, levels, faults`, with the specification's lock compared (2 of
  2 items) and the record check 18 of 18 against `record-17`'s figures; it notes that the kit's extra DRC
  rules are not run on a release of over 10,000 cells (`make signoff`'s own sign-off run ran them). Run
  `record-18` (`signoff run --only design,bench,size,placement,routing,power,slack,exceptions,constrained
  --record` on the same build) then renewed `runs/signoff.csv`. The block is signed off by the sign-off
  command.
- Own checks: every own check passes in `make signoff` itself (the sample clock's skew 0.550 ns, Metal1
  electromigration at 94.2% of its limit at worst), which ends with "signoff: verdict PASS, own checks
  passed, views built". Every view was built and read back within 4.8 ps of sign-off.
- Open rows of `signoff/pending` at release 1.2: none.

What changed from release 1.1:

- RTL (commit `cc82ffe`): each map macro's read word is registered beside its pins and the bank mux takes
  the next cycle; the harmonic identifier forms its phase sums ahead in 16-bit halves (section "RTL
  freeze").
- Sign-off reads the kit's standard-cell Liberty in place, as the flow and the views do (commit
  `e23a5c9`); the flow's last slack now equals sign-off's (record "The repair stage's slack against
  sign-off's: the standard-cell Liberty"). In `signoff-18` the repair stage's last extraction read
  +0.060 ns of setup and +0.080 ns of hold, sign-off +0.070 ns and +0.079 ns.
- The clock-tree fix that `signoff-12` tried is the flow: the tree builder's dummy loads no longer count
  as tree loads.
- The global-route stage feeds each sample leaf buffer whose registers come more than 0.15 ns after the
  median register on the first routes from a buffer of its own a stage higher up (commits `174a872`,
  `1506a42`): the leaves in the channels between facing macro rows, whose feed nets go round a row's end.
- The repair stage buffers an output over its slew limit that has no larger size, and gives an SRAM clock
  pin that arrives before every register a smaller buffer (commit `dfff7db`).
- The power grid has six fill pairs between two tapped pairs and four-column rail stacks (commit
  `0bc533c`).
- The trunk widening and the minimum-area patches keep their spacing, the patch stage checks antennas,
  the repair stage removes buffers that drive nothing and buffers a driver that no size can hold, and the
  pre-route repair's buffers are legalized before the first global route.

Earlier builds of release 1.2: `signoff-14` at commit `3b4b74c` (release run `release-5`, `SIGNOFF PASS`)
missed the sample skew (0.726 ns) and the Metal1 current; `signoff-17` at commit `dfff7db` (release run
`release-6`, `SIGNOFF PASS`) met the skew (0.586 ns) but not the Metal1 current (119.6%), and came from two
`make signoff` runs on one clone. Both are superseded by `signoff-18`.

## Release 1.1

Release 1.1 is the build of `signoff-11` at commit `acd301d`, and stays buildable from that commit with
`make signoff`. Its release run (`release-4`) ended in `SIGNOFF PASS kamacite_ssw: 29 passed` under the
standard-cell Liberty that sign-off then read, an older revision than the kit's; under the kit's, the same
block reads -0.201 ns of setup (run `lib-2`). Its one open own check was the sample clock's skew (0.686 ns
against 0.6 ns). Release 1.0 was the build of `signoff-10` (commit `660c1db`, release run `release-3`).

## The block

kamacite-ssw is the self-servo-write engine of a disk drive's servo companion chip. While the writer lays
down the final servo wedges, the drive's two readers cross a magnetically printed reference pattern. The
block demodulates both readers' samples, measures each wedge's radial position and timing against the
printed sync marks, identifies the runout of the printed pattern once per revolution, and drives the write
clock and the write gate so that the final wedges are written on true circles at even spacing. It is one
flat block, `kamacite_ssw`.

The specification is `doc/plan.rst` (units, pipeline, memories, floorplan and clocking) and
`doc/interface.rst` (ports, packets, registers and result words). `doc/integration.rst` is what a chip
integrator needs. `doc/design_review.rst` lists the review findings and implementation faults and the run
or test that covers each. `runs/` holds the record of every run that decided something.

## Tools

The flow needs the installed EDA tools and the IHP SG13G2 PDK in `$PDK_ROOT`:

- Yosys with the built-in `read_slang` front end, OpenROAD and OpenSTA, for synthesis and the physical flow;
- Verilator 5 for the testbench and Icarus Verilog for the four-state reset simulation;
- Python 3 for the reference models in `model/`;
- KLayout, with the kit's antenna deck read in place, for the GDS antenna check, and its Python module
  (`$PYTHON_EXE`) for that check's test layouts;
- `signoff`, the machine's sign-off command, which judges the testbench, constraints, timing, layout and
  decks against the specification's limits in `signoff/kamacite_ssw.limits.toml`. Only its `SIGNOFF PASS`
  verdict signs the block off.

## Running

The test command that continuous integration runs is

    .ci/run

It runs `signoff run signoff/kamacite_ssw.toml --only lock,design,bench`, `--only coverage` and
`--only mutants` on the sources beside the flow through global placement (`make place`), then `signoff run --early` on the placed
database, the floorplan and scan check (`make check-floorplan`), the SRAM-pin check
(`make check-sram-pins`), the patch-stage tests (`make test-wire-turns`, `test-trunk-widen`,
`test-min-area`, `test-patch-antenna`), the SRAM pin diode test (`make test-sram-diodes`) and the GDS
antenna check's test (`make test-antenna-gds`). It prints `N passed, N failed` and fails on any failed step. The floorplan check reports a miss listed
in `signoff/pending` as open and passes. On a
clean clone with an empty home folder it took 12 min 41 s beside the sign-off run of the build
`signoff-26` (run `ci-31`, on commit `449cc4c`, 13 steps passing), 20 min 18 s beside that build's place and
tree stages (run `ci-30`, on commit `cabed3f`), 17 min 42 s beside the repair stage of the build
`signoff-25` (run `ci-29`, 13 steps passing) and 14 min 22 s beside the tree stage of the build `signoff-24` (run `ci-28`, on commit `5e78bf6`);
earlier, with 11 steps, 8 min 57 s beside the placement of a clean build (run
`ci-15`), 13 min 27 s beside a release run (run `ci-16`) and 11 min 43 s beside the own checks of a
clean build (run `ci-18`), 9 min 28 s beside the trim stage of a build (run `ci-23`) and 11 min 52 s beside
the tree stage of the clean build `signoff-23` (run `ci-25`), 11 steps passing, most of it in `make place`
and the mutant runs.

The flow stages run from the repository root and write to `build/kamacite_ssw/`:

    make synth          # Yosys, 1_synth.v and the cell count
    make floorplan      # outline, macros, pins, scan flops and chains, 2_floorplan.odb
    make pdn            # power grid, 3_pdn.odb
    make place          # SRAM pin buffers and diodes, placement and timing repair, 4_place.odb
    make cts            # scripted sample-clock trunk, scan_clk buffers, clock trees, write trunk rule,
                        # balancing, repair, 5_cts.odb
                        # then shift-mode hold repair, 5_shift.odb
    make global-route   # global route, repair with incremental routing, 6_grt.odb
    make route          # detailed route, antenna repair, extraction and reports in both modes, 7_route.odb
    make eco            # rounds of repair on the extracted routed block, each routing only the changed nets, 8_eco.odb
    make trim           # late detour leaves hung higher, rebuffer cells behind buffers out, failing registers
                        # clocked later through a delay cell, 8_trim.odb
    make patch          # a patch on each routed island under the minimum area, antenna and SRAM pin diode
                        # checks, trunk widening, 9_patch.odb
    make final          # fill, overlapping TopVia1 arrays taken off, final.odb, the final netlist and final.gds
    make signoff        # everything above, then signoff run, every own check below and the views
    make views          # hand-off views of the final block in build/kamacite_ssw/views, each read back and
                        # its slack compared with the sign-off run in SIGNOFF_OUT

Each stage runs again only when the content of its inputs or settings changes. The thread count is fixed
(`THREADS` and `ROUTE_THREADS` in `flow/config.mk`), so a run repeats exactly: `signoff-14` and
the clean build `signoff-15` of the same commit wrote the same databases, stage for stage.

The flow has no trial switches. The changes that earlier trials put behind switches are either part of
every build (the tree stage's handling of the tree builder's dummy loads and of the SRAM clocks, the trunk
widening after the patch stage, legalization before the first global route, the BIST compare held in the
channels) or removed with their code (channel clock trees, SRAM clocks hung by arrival, SRAM pin buffers
sized in the repair stage, Booth multipliers). The records in `runs/` keep those trials' figures and name
the commits that held the code.

The project's own checks cover what `signoff` does not:

    make check-floorplan    # utilization, outline, macro edges and orientation, pins by edge, chains, layers
    make check-sram-pins    # every SRAM input comes from a flop with no asynchronous reset
    make check-scan         # a flush and a pattern through each of the nine scan chains of the netlist
    make check-bist         # memory BIST on the netlist with the kit's SRAM models
    make check-bist-stuck   # the same with a stuck-bit SRAM model, which must end in the BIST's failure verdict
    make check-xstate       # no output unknown after either reset, in Icarus
    make check-clock-tree   # insertion delay and skew by domain, SRAM clock pins included; WHAT_IF_CELLS
                            # (instance and cell pairs swapped in the timer) is for trials and always fails
    make report-clock-arrivals  # a report, no check: sample-clock arrivals by sink and by tree stage,
                            # without derates, to trace where the skew comes from (OUT names its folder)
    make check-power-grid   # IR at 1.25 times peak, EM of every grid segment and via, five taps a rail
    make check-clock-trunk-current  # each piece of both clock trunks, its rule, width and current at its clock's rate
    make check-antenna-gds  # the kit's antenna deck on final.gds, with the gates and metal inside the macros, a
                            # driver or diode counting only from the layer that joins it; a metal-rule marker
                            # at a ratio of at most 220 stands and is listed, any other marker fails
    make test-power-grid    # the two grid scripts on small good and bad cases in tests/cases
    make test-wire-turns    # the repair stage's wire rewrite on a good case and on a broken encoder, which must stop
    make test-trunk-widen   # the trunk widening on pieces that fit centred, fit shifted, or have no room and must stop
    make test-min-area      # minimum-area patches beside a macro obstruction and off a neighbour's corner, which
                            # must keep their spacing, and an island with no room, which must be left
    make test-patch-antenna # the patch stage's antenna check on a good block and on one that must stop
    make test-sram-diodes   # the SRAM pin diodes and tie cells on a one-SRAM block, and the check on faults that must stop
    make test-antenna-gds   # the GDS antenna check on a gate with a diode, on one without (which must fail), and
                            # on two without at ratios of 210, which stands, and 230, which must fail
    make test-views         # the view read-back on the good views, which must pass, and on broken ones (truncated
                            # files in tests/cases; abstracts with a TopMetal2 shape, a missing tap, a covered pin
                            # or an open layer; a stale SDC; sign-off figures 50 ps apart, truncated, without
                            # slack or of another database), each of which must fail
    make unit-count         # cells by unit, with the hierarchy kept

`make signoff` writes signoff's folder to `build/kamacite_ssw/signoff` (`SIGNOFF_OUT`), passes it and its
slow-corner SPEF to the grid, trunk and clock-tree checks, runs the GDS antenna check beside the sign-off
run, builds the views, and fails unless the verdict is
`SIGNOFF PASS`, every own check passes and every view reads back. Change no file of the flow while it runs:
the own checks run in a second make, which rebuilds any stage whose inputs changed.

Each prints its progress, ends with one summary line and fails when it cannot run. `doc/verification.rst`
says how each was seen to fail on a bad input.

## RTL freeze

The RTL is frozen from commit `a2e41d5`. The 53% outline of its 57,601 logic cells gives a core of
2,177.76 x 1,557.36 um in a die of 2,200.44 x 1,580.04 um (3.477 mm2). An RTL change after the freeze needs
a reason from a report, a review or a failing test, named in its commit. One has followed: the port reset
of each reset synchronizer became a two-stage chain (commit `2f0dbb7`, for the crossing check of
`signoff-0`), which gives 57,603 logic cells and the same outline.
The synthesis script changed later (commit `ace6ced`, arrays mapped before generic synthesis and the SRAM
pin registers kept apart, for the `rtl` check of `signoff-1`), which gave 57,418 logic cells, and then
mapped every adder to a Kogge-Stone carry tree (commit `c3dfeb4`, for the CORDIC and multiplier paths of
`signoff-3`), which gives 58,254 logic cells. The outline is now set in `flow/config.mk` (`CORE_SIZE`), so
it stays the same whatever synthesis gives.

Two RTL changes followed for release 1.2, both in commit `cc82ffe`. Each map macro's read data is now
registered beside its pins and the bank mux takes the next cycle, because the single-cycle read missed
setup by 0.242 ns once the tree clocked the read registers on time (slack report of `signoff-12`,
`tm_read[13]`). The harmonic identifier forms its two 32-bit phase sums ahead of the fetch slot in 16-bit
halves, because the single adder missed by 0.201 ns under the kit's standard-cell Liberty (run `lib-1`,
`harm_phase[31]`). Synthesis then gives 58,332 logic cells, and the bench, coverage and mutants pass
unchanged (run `fn-2`).

RTL changes followed for release 1.3, in commits `a4409fc` and `3f40f23`. The write-phase loop applied its
step, a count of sample cycles, as write clocks, and never locked below about 66 MHz (the bench's
`write_low` at 50 MHz fails on the earlier loop). The step is now scaled by `R`, the write clocks per sample
cycle in 1/32, truncated, which a five-cycle division keeps ready after each wedge tick, in one 17 x 6
product. The next wedge's measurement corrects what the truncation leaves, under a twelfth of a step from
50 to 125 MHz. Synthesis gives 59,405 logic cells, and the frozen outline starts at 53.70% utilization
(run `util-25`). The first conversion (commit `66e00b2`), a 17 x 18 product behind an 18-bit division,
gave 61,158 cells and 54.58%.

## Open items

A miss stands in `signoff/pending`, one row each with its figure and cause, those of the project's own
scripts under keys without a colon. Release 1.3 had none open. The main branch's build `signoff-26` has
two, `kamacite_ssw:slack` (setup -0.684 ns) and `kamacite_ssw:record:setup_slack_ns` (the record is
release 1.3's), described in the section "After release 1.3". Beyond them:

- The repair stage on the routed block (`make eco`) works around two misreadings of the router's own
  wires by writing every wire again before it routes (record "Repair on the routed block, made to
  finish"). A net that a round changes is timed without wires until that round is routed and extracted,
  so a round can leave new slew misses that only the next round sees; the last round's are left to the
  sign-off run.
- The repair stage sets slow gates down at their load without timing the move first (the moved gate's
  nets have no wires until the round is routed), so a move can make a path worse; the next round's
  extraction judges it, and the last round's moves only the sign-off run.
- The trim stage (`make trim`) chooses each skew cell and takes out rebuffer cells on the timer's figures
  for nets that have no wires yet (the joined nets and the moved leaves' feed nets), so its choice is
  judged only by the extraction after its route. It undoes the global-route stage's detour for leaves that
  end up latest on the routed block, while the detour step still judges lateness on the first global
  routes.
- The grid stage's slot straps serve a tapped pair that lies wholly inside a gap beside a macro. A gap
  that a tapped pair only reaches into, such as the one between the TM quad's macros (x 1398 to 1522 um,
  where the VSS tapped strap ends inside it), gets no such strap; its rails were not over the target in
  `signoff-23`, but the rule does not look at them.
- The first global route of `signoff-13` and `signoff-14` had no overflow; earlier builds overflowed at two
  places next to the macros' pins (141 gcells in `signoff-10`), and the detailed router cleared it.
- The repair stage removes the buffers that the scan restitch leaves without a load (31 in `signoff-14`)
  rather than the step that leaves them: removed at placement, they stopped the first global route
  (GRT-0232).
- The detour step of the global-route stage leaves a late leaf where the net two levels up has no room
  within the fanout limit: five branch-3 leaf buffers of the north channel in `signoff-16`, which were
  the latest sinks of its sample tree (run `arrivals-16`). In `signoff-18` it fed every late leaf (15,
  all of branch 2) and left none.
- The repair stage's slew step can buffer a gate a second time, behind the buffer that the capacitance
  step gave it in the same round, because the timer still shows the old slew: `_59658_` in `signoff-17`
  and `_59722_` in `signoff-18`, each then two `sg13g2_buf_4` in series on a TM read path, which sign-off
  passes (the TM bank mux reads +2.766 ns in `signoff-18`).
- A net's count of input pins, which both the tree stage and the global-route stage hold against the
  fanout limit, comes from two copies of one small procedure (`input_count` in `flow/scripts/cts.tcl` and
  `flow/scripts/global_route.tcl`), to be kept in step by hand.

Known weaknesses, not yet addressed:

- Memory BIST runs in both domains at once, so two macros are under test together (one a domain). The
  worst slot draws 120.47 mW against the write pass's 130.31 mW (run `bist-power-1`).
- `burst_demod` takes field B before field A when the lanes of both finish in the same cycle, which marks
  both readers unusable for that wedge. It can happen only with `LANES` of 4 or more.
- The restructured CORDIC in `burst_demod` was compared with the previous one over 1.6 million random
  cycles, not proved equivalent: the proof did not finish.
- Three drawn and four control mutants survive the testbench (`signoff-23`). Mutants 8, 14 and 15 are
  judged unable to change any output by reading the RTL, not by a finished proof; mutant 16, judged so
  before, was proved equivalent in run `mutants-25` and in `signoff-23`.
- `write_restart` has about one cycle of margin at its three-cycle delay, and `scan_clock` assumes a fixed
  phase between `clk_write` and `scan_clk`.
