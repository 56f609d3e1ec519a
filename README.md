# Lampeter-LRO

Lampeter-LRO is the virtio-net receive coalescing tile of our DPU, one per
200 Gb/s port. Decapsulated TCP segments arrive on a 256-bit AXI4-Stream; the
top hashes each flow key and broadcasts the segment to one of six reassembly
slices, which merge in-order and out-of-order segments of a flow into large
receives in guest buffers. Closed packets leave as AXI4 writes and one used
element per buffer, with the 12-byte virtio-net header on the last. The tile is
built in ASAP7 at 1.0 GHz in two levels: `lro_slice`, hardened once and placed
six times, and the top `lro_tile`, an L of three quadrants around the host DMA
engine's corner.

![Routed tile, run T39](runs/lro_tile_route.png)

The design is **not signed off**. Both levels are routed to GDS, the slice's
layout merged into the tile's, and each has whole sign-off runs on the RTL
frozen at commit 69f26cc: S7 and S8 on the slice of run R5, which pass, and
two on the tile of run T39. The tile's runs pass every check but DRC, whose
one rule that fails, M4.W.3, marks only the M4 enclosures of the slice's
vias onto its memories' power pins: the sign-off command reads the
memories inside the hardened slice without the LEF pins that it puts in at
the slice's own level. That item stands open as a tool row in
`signoff/pending`, with the project's memory pin via check standing in
(section Building and testing), and the tile's second run, with that row in
place, ends SIGNOFF OPEN. Open items stand in `signoff/pending` and in the
lists below.

## RTL freeze

The RTL is frozen at commit 69f26cc. Later RTL changes need a reason from a
report, a review or a failing test, and each names it in its commit. Since
the freeze, one change touched the RTL: the slice's immediate assertions are
armed only once each unit has seen its reset, because the tile's gate-level
runs failed on them from random starts (commit 30d566d); it changes no
synthesized logic.

At freeze the slice is 115.074 x 247.860 um (28,522 um²), sized for 54%
utilization at placement (54.2% measured, 56.8% routed, run R4), and the tile's
bounding box is 492.48 x 668.26 um (run T37). Runs R5 and T39 keep both: R5
reuses R4's placement (56.3% routed) and T39 the tile's floorplan.

## Targets and results

| Target (the specification) | Measured | Run, commit |
|---|---|---|
| Core clock 1.0 GHz at SS, uncertainty 30/8 ps, 5% OCV | slice: setup +36.1 ps (SS), hold +6.1 ps (FF), extracted; sign-off S7 and S8: setup +37.5 ps, hold +2.7 ps | R5, flow 8040007 |
| | tile: setup +43.1 ps, hold +6.1 ps, extracted; sign-off: setup +50.3 ps, hold +2.7 ps | T39, flow 9c67c34; tile sign-off of 06:00 |
| | flat across both levels: setup +36.1 ps, hold +6.1 ps, both modes | flat timing check on R5 and T39, commit 7f97c80 |
| Slice utilization 54% at RTL freeze | 54.2% placed, 56.3% routed | R5 (placement of R4) |
| SLVT at most 25% of cells | slice 2.4%, top 4.9%, tile 2.6%, routed | SLVT check on R5 and T39 |
| Static IR drop 1.0% slice, 2.0% top | sign-off: slice VDD 0.38%, VSS 0.64%, tile VDD 0.81%, VSS 0.86%; own check: slice VDD 0.54%, VSS 0.67%, top VDD 1.81%, VSS 1.22% from 63 bumps a net | S7 and S8; tile sign-off of 06:00; IR check on R5 and T39 |
| Ingress to lookup result at most 10 cycles | 8 to 9 over 5,768 keyed segments, every run | latency check, 69f26cc |
| Line rate, beats per kcycle (at least 1000) | 1000 | bench, 69f26cc |
| 64-byte segments per kcycle (at least 500) | 500 | bench, 69f26cc |
| Single-slice segments per kcycle (at least 125) | 125 | bench, 69f26cc |
| Slice cells: estimate 26,000, planned 52,000 | 49,048 synthesized, 57,304 routed | S7 and S8; R5 |
| Top cells: planned 30,000 (sign-off allows 1.5 times in synthesis) | 31,630 synthesized, 45,414 routed | SLVT check's counts; T39 |
| Tile about 223,000 cells, 6 to 8 slices | six slices, 325,918 synthesized, 389,184 routed | slice count record; SLVT check on T39 |
| Die under 1,000 um wide, channels under 12 um | 492.48 um wide; channels 5.886, 6.318 and 9.774 um | channel check on T39 |
| Coverage of lines and branches (at least 90%) | lines 99.355%, branches 98.717% | tile sign-off of 06:00 on T39 |
| Mutants caught (26 of 30, 14 of 20 in control) | tile 27 of 30 and 18 of 20, slice passes | tile sign-off of 06:00 on T39; S7 and S8 |
| Scan shift through every chain | slice 2 x 6,587, tile 16 chains of 90,031 stages, placed and routed | scan shift check on R5 and T39 |
| Port registers within 50 ps of the mean clock arrival | slice 20.7 ps (SS); tile 31.0 ps (SS, core clock) | S7 and S8; tile sign-off of 06:00 |

## Sign-off runs

| Run | Layout | Verdict | Failed checks |
|---|---|---|---|
| tile, `signoff run signoff/lro_tile.toml --record`, 07:48 | T39, rebuilt | OPEN, 28 passed, lock and levels among them; frozen, antenna, rebuilt, faults and record not applicable | none beyond the pending list: DRC rule M4.W.3 as at 06:00, under its tool row |
| tile, `signoff run signoff/lro_tile.toml --record`, 06:00 | T39, rebuilt | FAIL, 28 passed, lock and levels among them; frozen, antenna, rebuilt, faults and record not applicable | DRC: rule M4.W.3, 7,600 markers in 670 of 3,350 windows, every one on the M4 enclosure of a slice's via onto a memory's power pin (listed since as a tool row) |
| S8, `signoff run signoff/lro_slice.toml --record`, 05:59 | R5, rebuilt | **SIGNOFF PASS**, 27 passed, lock among them; frozen, antenna, rebuilt, levels, goals, faults and record not applicable | none |
| S7, `signoff run signoff/lro_slice.toml --record`, 03:44 | R5 | **SIGNOFF PASS**, 26 passed; lock, frozen, antenna, rebuilt, levels, goals, faults and record not applicable | none |
| tile, `signoff run signoff/lro_tile.toml --record`, 04:36 | T39 | did not end: the machine running it was shut down at about 05:50, with DRC at 132 of 670 windows | none; 12 checks had passed |
| S6, `signoff run signoff/lro_slice.toml --record`, 00:14 | R4 | FAIL, 25 passed | IR drop (VDD 1.05%, VSS 1.86% against 1.0%), port skew (51.5 ps against 50 ps), record (a stale pending row) |
| tile, `signoff run signoff/lro_tile.toml --record`, 00:22 | T37 | not ended: DRC had 294 of its 670 windows done at 02:22 | structure, gatesim (both passed since, run alone), electrical (6 pins over the slew limit, 6 gated outputs without a port buffer), crossings (a synchronizer's first stage ends a scan chain); 19 checks passed |

S7 and the tile's run of 04:36 were made in a second working copy of the
repository, where sign-off found no locked limits beside it, so their lock
check did not apply. The build area was then lost with the machine, and
both levels were built again from commit ce231bb with the Makefile: they
came out with the figures of R5 and T39 (records of runs R5 and T39). S8
and the tile's runs of 06:00 and 07:48 were made on those layouts in the
main working copy, and their lock checks passed. S8's figures equal S7's.

## Closed and open

Closed at freeze, each with its run: admission by credit at the ingress
(lookup latency 8 to 9 cycles, was up to 413), the write address ahead of
the data at the egress root (500 64-byte segments per kcycle, was 404), the
timeout scanner's busy window (125 single-slice segments, was 121), buffer
releases held behind their slice's writes (design review DR-22), the core
ports' valids and readies low while the reset pin is low (DR-20), the
checksum registers named alike in RTL and netlist (register comparison
passes), both levels' mutants over their bars, both levels routed with no
router violations, the slice's GDS merged into the tile's, flat timing
across both levels in both modes, scan shift on the routed netlists.

Closed since, in runs R5, T39 and S7: the slice's IR drop (a clock buffer at
the far end of a rail fed from one side; now 0.38% and 0.64%), the slice's
port skew (the memories' clock pins loaded one branch of the tree after it
was balanced; now 20.7 ps), the project's own IR check of the slice (0.54%
and 0.67%), the tile's chain ends (no synchronizer's first stage ends a
chain), the tile's output port buffers and the slew of its long nets.

Closed in the tile's whole runs on T39: electrical, crossings, clocks (port
skew 31.0 ps), IR drop (0.81% and 0.86%), routing, LVS, levels and goals.

Open: the tile's DRC, on rule M4.W.3 alone. Its 7,600 markers all lie on
the M4 enclosures of the slice's vias onto its memories' power pins. The
memories have no layout in the kit, so the GDS files hold them as empty
cells; the slice's own sign-off run draws in their LEF pins, on which the
enclosures lie and pass, but the tile's run does not do so for the memories
inside the hardened slice, and naming their LEF files in the tile's
configuration did not change that. The item is a tool row in
`signoff/pending`, and the memory pin via check stands in for it. The tile
therefore cannot reach SIGNOFF PASS with this sign-off command; its best
verdict is OPEN.

Known weaknesses, not fixed: a slice keeps a request entry for each open
context's buffer held ahead, so more than 16 open contexts in one slice stall
it until a timeout frees one (the specification allows 64); the testbench
checks each element and release against its own buffers' writes only, and
the slice-wide order rests on the egress model; no run reaches the limit of
1,001 outstanding bursts; the single-slice figure meets 125 with no slot to
spare; the top synthesizes to 31,630 cells, above the planned 30,000 but
within sign-off's 1.5 times; the global routes of both levels go on to
detailed routing with a few edges one track over, which the detailed router
cleared; the share of the write channel between slices under a throttled W
channel is not measured. In T39 the top's registers are clocked 44 to 61 ps
ahead of the slices' (flat timing), because the tile's tree follows the
slices' views and the BUFx4 in front of each slice's clock pin now widens
the gap; sign-off and flat timing still pass, with 7.6 ps of hold into the
slices at the fast corner. The flat timing check takes the reference of the
tile's port budgets among the top's own registers, as sign-off does for a
top; with all registers it failed hold at the tile's outputs by 40.2 ps. A
memory's own clock buffer, placed after the clock buffers were moved off
the rails' far ends, stands at one beside the key RAM (0.64% on VSS in S7).
The slice's hold slack in S7 and S8 is 2.7 ps, and the tile's in its
sign-off runs 2.7 ps.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and coverage checks of
the tile, the slice through synthesis, floorplan, scan and global placement
with the equivalence check, the slice's back end to its views, the tile's
synthesis, the early constraint checks of both levels and the floorplan
check, in about 15 minutes. `make signoff` builds both levels from the
committed files to GDS, runs the sign-off command on the slice and then the
tile, and runs the project's own checks (`make checks`) of the targets that
the sign-off command does not measure: lookup latency, four-state reset,
SLVT share, scan shift, utilization, channel widths, flat timing across
both levels, static IR drop from the bumps, and the memory pin via check,
which stands in for the tile's sign-off DRC on rule M4.W.3 where the
sign-off command reads the slices' memories without their pins (the tool
row in `signoff/pending`). `make model` runs the protocol models.

The project needs the installed sign-off command `signoff` (configurations in
`signoff/`, design descriptions in `designs/`) and the tools listed in
`tools/README.rst`, which also says which tool runs each step. Results go to
`build/`.

## Where things are

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; macro models in `rtl/models/` |
| `tb/`, `model/`, `tests/cases/` | tile testbench, Python reference model, generated cases |
| `formal/` | Murphi models of the context slot and the egress ordering |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/`, `Makefile` | floorplan, scan, placement, clock tree and routing scripts |
| `scripts/` | CI steps and the project's own checks |
| `doc/` | specification (`plan.rst`, `interface.rst`, `slice.rst`), review, models, verification, floorplan, integration |
| `runs/` | run table and records |
