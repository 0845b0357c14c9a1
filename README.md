# kamacite-ssw

kamacite-ssw is the self-servo-write engine of a disk drive's servo companion chip. While the writer lays
down the final servo wedges, the drive's two readers cross a magnetically printed reference pattern. The
block demodulates both readers' samples, measures each wedge's radial position and timing against the
printed sync marks, identifies the runout of the printed pattern once per revolution, and drives the write
clock and the write gate so that the final wedges are written on true circles at even spacing. It is one
flat block, `kamacite_ssw`, in the IHP SG13G2 PDK, with a 133 MHz sample clock, a write clock of up to
125 MHz and twelve single-port SRAM macros.

![Routed layout of run signoff-10](runs/routed.png)

The specification is `doc/plan.rst` (units, pipeline, memories, floorplan and clocking) and
`doc/interface.rst` (ports, packets, registers and result words). `doc/integration.rst` is what a chip
integrator needs. `doc/design_review.rst` lists the review findings and the run that covers each. `runs/`
holds the record of every run that decided something.

## Targets and results

Figures name the run in `runs/index.rst` that gave them. Timing is at the slow corner with 5% derates and
the specification's uncertainties. `signoff-10` is a clean clone of commit `660c1db` and an empty build
folder taken through one `make signoff`, in both modes at the slow, typical and fast corners, followed by
every own check and the hand-off views (record "Clean build with the repair stage's gate moves, resizes
and notch fills", `runs/signoff_10.rst`). While the repair stage ran, the clone moved on to `57dbb46`,
whose two commits change only `signoff/pending` and `runs/signoff.csv`, which no flow stage reads; the
sign-off command read those files of `57dbb46`. Commit `6c629f7` later added channel clock trees and two
other changes to the tree and global-route stages behind switches that are off by default; with them off,
both stages write the same databases as `signoff-10` (run `off-1`, record "Channel clock trees for the
routed skew"). The committed flow also widens the trunk's narrow pin-access pieces after the patch stage
(`TRUNK_WIDEN`, on). `signoff-11`, a clean clone of commit `acd301d` taken through one `make signoff`, is
the clean build of that flow (record "Clean build of the committed flow with the trunk widened",
`runs/signoff_11.rst`): its databases up to the repair stage are the same files as `signoff-10`'s, and it
ends in `SIGNOFF PASS` (29 passed, DRC clean) with every own check passing except the sample clock's skew.
Commit `c75f2a3` then tried a fifth fix of that skew; its clean build `signoff-12` met the skew but failed
sign-off, and the change sits behind the switch `CLOCK_REAL_LOADS`, off (record "The tree builder's dummy
loads and the SRAM clock choice, tried again", `runs/cts_3.rst`). With it off the tree stage writes the same
database as `signoff-11` (run `off-2`).

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Cells (`logic_cells`, planned 31,000) | at most 93,000 (1.5 x 62,000) | 58,254 at `LANES` = 2 (58,259 counted by sign-off) | `signoff-10` | met |
| Starting utilization | 53% | 53.1% | `signoff-5` | met |
| Core outline | 1.4:1 wide; die at most 3,477,000 um2 | 2,177.76 x 1,557.36 um, 1.398:1; die 3,476,780 um2 | `signoff-5` | met |
| Pin-to-result latency | at most 24 cycles | 23 cycles | `signoff-10` (bench) | met |
| Wedge throughput, sustained write pass | 100% | 100% | `signoff-10` (bench) | met |
| Runout residual, revolutions 6 to 8 | at most 2.0% of track pitch | 0.391% | `signoff-10` (bench) | met |
| Line and branch coverage | 90% each | every item of `coverage` passed | `signoff-10` | met |
| Mutants caught | 26 of 30 / 14 of 20 | every item of `mutants` passed | `signoff-10` | met |
| RTL against netlist, structure, gate-level simulation | every register and macro input | `rtl`, `equiv`, `structure` and `gatesim` pass | `signoff-10` | met |
| Router violations | none | 0 after the route and after each repair round | `signoff-10` | met |
| Antenna ratio | 200 | none over (`antenna` passes) | `signoff-10` | met |
| LVS | clean | clean | `signoff-10` | met |
| Setup and hold after routing, both modes, every corner | no violation | `func` setup +0.013 ns (`signoff-9`: -0.155 ns on 1 endpoint); every hold check met (+0.111 ns) | `signoff-10`, `signoff-11` | met |
| Slew and capacitance | Liberty limits | no pin over (`signoff-9`: two capacitance misses, 318.2 and 309.5 fF against 300 fF) | `signoff-10` | met |
| Sign-off routing check | clean | clean | `signoff-10` | met |
| DRC | clean | clean (`signoff-9`: 1 M2.b); density not checked | `signoff-10` | met |
| Insertion delay, sample / write clock | 3.0 / 2.7 ns | 2.642 / 2.058 ns (extracted) | `signoff-10` | met |
| Skew per domain, SRAM clock pins included | 0.6 ns | 0.686 / 0.354 ns (extracted); 0.573 / 0.231 ns with `CLOCK_REAL_LOADS` = 1, whose build fails sign-off setup by 0.242 ns | `signoff-11`; `signoff-12` | open |
| Clock slew | 150 ps | no pin over (`clocks` passes) | `signoff-10` | met |
| Static IR drop at 1.25 times peak | 2% per rail | 0.311% VDD, 0.252% VSS | `signoff-10` | met |
| Grid EM at 1.25 times peak power | 0.42 of the LEF DC limit | Metal1 rails at up to 78.5% / 87.6% of it, no segment or via over; every other layer within 16% | `signoff-10` | met |
| Clock-trunk current | same limit | every piece on the trunk rule, three Metal2 pin-access pieces widened after the patch stage; at most 8.8% of the limit (`signoff-10` without the widening: three pieces at default width) | `signoff-11` | met |
| CI time | 20 minutes | 6 min 29 s and 7 min 43 s on an idle machine | `ci-14`, `ci-13` | met |

The own checks of `make signoff` on `signoff-11`: the floorplan, SRAM-pin, scan (9 chains, 4,912 shifts),
memory BIST (both domains done after 28,235 and 2,575 cycles, no fail flag), stuck-bit BIST (the fault is
flagged after 23,517 cycles), reset X-state, power-grid and clock-trunk checks pass on the final netlist and
database; the clock-tree check fails on the sample clock's skew. Every hand-off view was built and read
back.

The block is signed off by the sign-off command: `signoff-10` and `signoff-11` end in `SIGNOFF PASS` (29
checks passed; lock, frozen, rebuilt, levels and faults not applicable), and so does the release run on
`signoff-10`. One of the project's own checks fails on `signoff-11`, the sample clock's skew; it is the
open row of `signoff/pending`, and `make signoff` fails on it.

## Release 1.1

Release 1.1 is the build of `signoff-11`: commit `acd301d` for every flow stage, with the pending rows and
figures file of the commit that records it, which no flow stage reads. The release run, `signoff run
signoff/kamacite_ssw.toml --release` on that build (run `release-4`), ends in `SIGNOFF PASS kamacite_ssw:
29 passed`. The block is signed off by the sign-off command; it does not meet one of the project's own
checks, whose row of `signoff/pending` stays open:

- `clock_tree_skew`: sample-clock skew 0.686 ns against 0.6 ns, insertion 1.955 to 2.641 ns. The late end
  is registers put a stage late behind leaf buffers, since the tree stage counts the tree builder's dummy
  loads as tree loads, and the channels between facing macro rows fed round the macros' ends (run
  `arrivals-10`). Five attempts are listed in the row; the last, `CLOCK_REAL_LOADS` = 1, met the skew
  (0.573 ns, `signoff-12`) but failed three TM reads by up to 0.242 ns and two widened trunk pieces'
  spacing, so it is off.

Release 1.0 was the build of `signoff-10` (commit `660c1db`, release run `release-3`, `SIGNOFF PASS`); it
also missed the trunk rule on three short Metal2 pieces, which release 1.1 widens after the patch stage.

To build every view of the release from a clean checkout: `make signoff` (or `make final` then `make
views`); the views land in `build/kamacite_ssw/views` and each is read back.

The hand-off views build from the final database with `make views` (and at the end of `make signoff`) into
`build/kamacite_ssw/views`, and each is read back by the tool that would use it:

- `kamacite_ssw.gds`: the block's layout with the cells and SRAM macros merged;
- `kamacite_ssw.lef`: the abstract, with pins on their edges and layers, the ten supply taps on TopMetal1
  and obstructions up to TopMetal1, TopMetal2 left free;
- `kamacite_ssw_slow.lib`, `_typ.lib`, `_fast.lib`: timing models, one session a corner, with the clock
  pins' insertion delays;
- `kamacite_ssw.v` and `kamacite_ssw_power.v`: the final netlist without and with supply pins;
- `kamacite_ssw_slow.spef`, `_typ.spef`, `_fast.spef`: parasitics at each corner;
- `kamacite_ssw_func.sdc` and `kamacite_ssw_shift.sdc`: the constraints of each mode as the chip should
  read them.

`doc/integration.rst` says what each view holds.

## Tools

The flow needs the installed EDA tools and the IHP SG13G2 PDK in `$PDK_ROOT`:

- Yosys with the built-in `read_slang` front end, OpenROAD and OpenSTA, for synthesis and the physical flow;
- Verilator 5 for the testbench and Icarus Verilog for the four-state reset simulation;
- Python 3 for the reference models in `model/`;
- `signoff`, the machine's sign-off command, which judges the testbench, constraints, timing, layout and
  decks against the specification's limits in `signoff/kamacite_ssw.limits.toml`. Only its `SIGNOFF PASS`
  verdict signs the block off.

## Running

The test command that continuous integration runs is

    .ci/run

It runs `signoff run signoff/kamacite_ssw.toml --only lock,design,bench`, `--only coverage` and
`--only mutants` on the sources beside the flow through global placement (`make place`), then `signoff run --early` on the placed
database, the floorplan and scan check (`make check-floorplan`) and the SRAM-pin check
(`make check-sram-pins`). It prints `N passed, N failed` and fails on any failed step. On a clean clone
with an empty home folder it took 6 min 14 s on an otherwise idle machine with 15 cores (run `ci-5`) and
10 min 42 s beside a detailed route and a sign-off run (run `ci-4`), most of it in `make place` and the
mutant runs.

The flow stages run from the repository root and write to `build/kamacite_ssw/`:

    make synth          # Yosys, 1_synth.v and the cell count
    make floorplan      # outline, macros, pins, scan flops and chains, 2_floorplan.odb
    make pdn            # power grid, 3_pdn.odb
    make place          # placement and timing repair, 4_place.odb
    make cts            # scripted sample-clock trunk, scan_clk buffers, clock trees, balancing, repair, 5_cts.odb
                        # then shift-mode hold repair, 5_shift.odb
    make global-route   # global route, repair with incremental routing, 6_grt.odb
    make route          # detailed route, antenna repair, extraction and reports in both modes, 7_route.odb
    make eco            # rounds of repair on the extracted routed block, each routing only the changed nets, 8_eco.odb
    make patch          # a patch on each routed island under the minimum area, 9_patch.odb
    make final          # fill, overlapping TopVia1 arrays taken off, final.odb, the final netlist and final.gds
    make signoff        # everything above, then signoff run, every own check below and the views
    make views          # hand-off views of the final block in build/kamacite_ssw/views, each read back and
                        # its slack compared with the sign-off run in SIGNOFF_OUT

Each stage runs again only when the content of its inputs or settings changes. The thread count is fixed
(`THREADS` and `ROUTE_THREADS` in `flow/config.mk`), so a run repeats exactly.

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
    make check-clock-tree   # insertion delay and skew by domain, SRAM clock pins included
    make report-clock-arrivals  # a report, no check: sample-clock arrivals by sink and by tree stage,
                            # without derates, to trace where the skew comes from (OUT names its folder)
    make check-power-grid   # IR at 1.25 times peak, EM of every grid segment and via, five taps a rail
    make check-clock-trunk-current  # each piece of the sample-clock trunk, its rule, width and current
    make test-power-grid    # the two grid scripts on small good and bad cases in tests/cases
    make test-wire-turns    # the repair stage's wire rewrite on a good case and on a broken encoder, which must stop
    make test-trunk-widen   # the trunk widening on pieces that fit centred, fit shifted, or have no room and must stop
    make test-min-area      # a minimum-area patch beside a macro obstruction, which must keep its spacing
    make test-patch-antenna # the patch stage's antenna check on a good block and on one that must stop
    make test-views         # the view read-back on the good views, which must pass, and on broken ones (truncated
                            # files in tests/cases; abstracts with a TopMetal2 shape, a missing tap, a covered pin
                            # or an open layer; a stale SDC; sign-off figures 50 ps apart, truncated, without
                            # slack or of another database), each of which must fail
    make unit-count         # cells by unit, with the hierarchy kept

`make signoff` writes signoff's folder to `build/kamacite_ssw/signoff` (`SIGNOFF_OUT`), passes it and its
slow-corner SPEF to the grid, trunk and clock-tree checks, builds the views, and fails unless the verdict is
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

## Open items

Every miss stands in `signoff/pending`, one row each with its figure and cause, those of the project's own
scripts under keys without a colon, and the section "Release 1.1" above lists them. Beyond them:

- The repair stage's incremental global route writes its congestion report under a garbled file name in
  the working folder (an OpenROAD fault, seen in `signoff-8` and `signoff-10`, two files; `signoff-9` left none). The files are not committed.
- The repair stage on the routed block (`make eco`) works around two misreadings of the router's own
  wires by writing every wire again before it routes (record "Repair on the routed block, made to
  finish"). A net that a round changes is timed without wires until that round is routed and extracted,
  so a round can leave new slew misses that only the next round sees; the last round's are left to the
  sign-off run.
- The repair stage's own extraction reads more pessimistic setup than the sign-off command's: -0.213 ns
  on 4 endpoints at the end of the stage in `signoff-10`, where the sign-off reads +0.013 ns and no
  endpoint under 0. The difference was not traced; the stage repairs against its own figure.
- The repair stage sets slow gates down at their load without timing the move first (the moved gate's
  nets have no wires until the round is routed), so a move can make a path worse; the next round's
  extraction judges it, and the last round's moves only the sign-off run.
- The first global route overflows at two places next to the macros' pins (140 in `signoff-5`, 132 in
  `signoff-8`, 141 in `signoff-9` and `signoff-10`), and with a Metal5 tie bar in every row the last incremental
  global route keeps a few gcells of overflow in the TM quad's slot; the detailed router clears it.
- The patch stage does not check antennas after it adds metal. In `signoff-6` one net that had five
  patches broke the antenna rule (ratio 257.89 against 200); whether the patches caused it was not traced.
- The clock-tree step that gives registers on inner tree nets a sink buffer counts the tree builder's
  dummy loads as tree loads, so that 261 registers sit a buffer late, the latest sample sinks (`signoff-7`
  to `signoff-11`). The fix with each SRAM hung beside its leaf buffer (`CLOCK_REAL_LOADS` = 1) meets the
  skew (0.573 ns in `signoff-12`) but fails three TM reads by up to 0.242 ns, whose fixed pin buffers drive
  up to 439 fF; the repair stage's pin-buffer sizing (`ECO_PIN_SIZING`) left one read at -0.109 ns
  (trial `pb-2`). It stays off (record "The tree builder's dummy loads and the SRAM clock choice, tried again").
- `flow/scripts/trunk_widen.py` does not check the spacing of its paths to other nets' wires. Its three
  paths in `signoff-11` had room; in `signoff-12` two of six did not (three M2.b, one M2.e).

- In the flow of record the pre-route repair's buffers are not legalized before the first global route.
  In trial `ch4` hold buffers of the measurement SRAMs' inputs stood on the sine macro there, and their
  nets ran through blocked gcells. `GRT_LEGALIZE_FIRST` = 1 legalizes them first; it is off, since no
  full build has run with it.

Known weaknesses, not yet addressed:

- Memory BIST runs in both domains at once, so two macros are under test together (one a domain). The
  worst slot draws 120.47 mW against the write pass's 130.31 mW (run `bist-power-1`).
- `burst_demod` takes field B before field A when the lanes of both finish in the same cycle, which marks
  both readers unusable for that wedge. It can happen only with `LANES` of 4 or more.
- The restructured CORDIC in `burst_demod` was compared with the previous one over 1.6 million random
  cycles, not proved equivalent: the proof did not finish.
- Four drawn and four control mutants survive the testbench. Mutants 8, 14, 15 and 16 are judged unable to
  change any output by reading the RTL, not by a finished proof.
- `write_restart` has about one cycle of margin at its three-cycle delay, and `scan_clock` assumes a fixed
  phase between `clk_write` and `scan_clk`.
