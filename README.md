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

![Routed tile, run T37](runs/lro_tile_route.png)

The design is **not signed off**. Both levels are routed to GDS, the slice's
layout merged into the tile's, and each has a whole sign-off run on the RTL
frozen at commit 69f26cc. Open items stand in `signoff/pending` and in the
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
bounding box is 492.48 x 668.26 um (run T37).

## Targets and results

| Target (the specification) | Measured | Run, commit |
|---|---|---|
| Core clock 1.0 GHz at SS, uncertainty 30/8 ps, 5% OCV | slice: setup +36.5 ps (SS), hold +6.1 ps (FF), extracted | R4, flow 35e6dcf |
| | tile: setup +73.8 ps, hold +6.1 ps, extracted | T37, flow 35e6dcf |
| | flat across both levels: setup +36.5 ps, hold +6.1 ps, both modes | flat timing check on R4 and T37 |
| Slice utilization 54% at RTL freeze | 54.2% placed, 56.8% routed | R4 |
| SLVT at most 25% of cells | slice 1.9%, top 6.1%, tile 2.4%, routed | SLVT check on R4 and T37 |
| Static IR drop 1.0% slice, 2.0% top | sign-off: slice passes (S4); own check: slice VDD 1.01%, VSS 2.00% (miss), top VDD 1.81%, VSS 1.22% from 63 bumps a net | IR check on R4 and T37 |
| Ingress to lookup result at most 10 cycles | 8 to 9 over 5,768 keyed segments, every run | latency check, 69f26cc |
| Line rate, beats per kcycle (at least 1000) | 1000 | bench, 69f26cc |
| 64-byte segments per kcycle (at least 500) | 500 | bench, 69f26cc |
| Single-slice segments per kcycle (at least 125) | 125 | bench, 69f26cc |
| Slice cells: estimate 26,000, planned 52,000 | 49,048 synthesized, 58,398 routed | S4; R4 |
| Top cells: planned 30,000 (sign-off allows 1.5 times in synthesis) | 31,648 synthesized, 46,022 routed | SLVT check's counts; T37 |
| Tile about 223,000 cells, 6 to 8 slices | six slices, 325,936 synthesized, 396,356 routed | slice count record; T37 |
| Die under 1,000 um wide, channels under 12 um | 492.48 um wide; channels 5.886, 6.318 and 9.774 um | channel check on T37 |
| Coverage of lines and branches (at least 90%) | 99.35% and 98.70% | coverage, tile sign-off of 00:22 |
| Mutants caught (26 of 30, 14 of 20 in control) | tile 27 and 18, slice passes | tile sign-off of 00:22; S6 |
| Scan shift through every chain | slice 2 x 6,587, tile 16 chains of 90,031 stages, placed and routed | scan shift check |

## Sign-off runs

| Run | Layout | Verdict | Failed checks |
|---|---|---|---|
| S6, `signoff run signoff/lro_slice.toml --record`, 00:14 | R4 | FAIL, 25 passed | IR drop (VDD 1.05%, VSS 1.86% against 1.0%), port skew (51.5 ps against 50 ps), record (a stale pending row) |
| tile, `signoff run signoff/lro_tile.toml --record`, 00:22 | T37 | not ended when this was written: DRC had 294 of its 670 windows done at 02:22 | so far structure, gatesim (both pass since, run alone), electrical (6 pins over the slew limit, 6 gated outputs without a port buffer), crossings (a synchronizer's first stage ends a scan chain); 19 checks passed, among them bench, mutants, equivalence, register comparison, slack, clocks, LVS; power passed in a run of its own, while routing, IR drop and levels had not reported |

Since these runs, the slice's assertions are armed after reset and the
tile's gate-level runs pass (`--only gatesim`, 00:41), and the tile's
constant outputs and unread inputs are listed with their reasons
(`--only structure`, 00:44).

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

Open, in `signoff/pending` with their figures: the slice's IR drop beside
the key RAM and its port skew (S6), the project's own IR check of the slice,
and the tile's items listed under its run above.

Known weaknesses, not fixed: a slice keeps a request entry for each open
context's buffer held ahead, so more than 16 open contexts in one slice stall
it until a timeout frees one (the specification allows 64); the testbench
checks each element and release against its own buffers' writes only, and
the slice-wide order rests on the egress model; no run reaches the limit of
1,001 outstanding bursts; the single-slice figure meets 125 with no slot to
spare; the top synthesizes to 31,648 cells, above the planned 30,000 but
within sign-off's 1.5 times; the global routes of both levels go on to
detailed routing with a few edges one track over, which the detailed router
cleared; the share of the write channel between slices under a throttled W
channel is not measured.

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
both levels and static IR drop from the bumps. `make model` runs the
protocol models.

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
