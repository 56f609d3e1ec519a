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

![Placed tile, run T22](runs/lro_tile_place.png)

The design is **not signed off**. The slice is routed to GDS and its whole
sign-off run fails on verification checks, not on layout or timing; the tile
is placed but not routed. Open items stand in `signoff/pending`.

## Targets and results

| Target (the specification) | Measured | Run, commit |
|---|---|---|
| Core clock 1.0 GHz at SS, uncertainty 30/8 ps, 5% OCV | slice: setup +31.8 ps (SS), hold +5.3 ps (FF), extracted | sign-off S3 on R3, c98018f |
| | tile: setup +101.3 ps at placement, ideal clocks, not routed | T22, 3431045 |
| Slice utilization 54% at RTL freeze | 54.1% placed, 57.3% routed | P4 2027a2e, R3 c98018f |
| SLVT at most 25% of cells | slice 2.2% routed; top 4.3% synthesized | R3; T4 |
| Static IR drop 1.0% slice, 2.0% top | not run: the power workload did not start in S3 | S3 |
| Ingress to lookup result at most 10 cycles | 8 to 9 at low load, up to 413 under load (miss) | latency check, 3615e87 |
| Line rate, beats per kcycle (at least 1000) | 1000 | bench, feb7483 |
| 64-byte segments per kcycle (at least 500) | 404 at six slices (miss; 500 at eight) | bench, feb7483 |
| Single-slice segments per kcycle (at least 125) | 121 at six slices (miss; 125 at eight) | bench, feb7483 |
| Slice cells: estimate 26,000, ceiling 52,000 | 48,808 synthesized, 60,154 routed | S3 |
| Top cells: estimate 15,000, ceiling 30,000 | 31,801 synthesized at six slices | slice-count trial, 2027a2e |
| Tile about 223,000 cells, 6 to 8 slices | six slices, about 325,000 cells | runs/slice_count.rst |
| Die under 1,000 um wide, channels under 12 um | 492.48 um wide; channels 5.886 and 10.206 um | T22 |
| Coverage of lines and branches (at least 90%) | 99.0% and 98.3% | coverage check, feb7483 |
| Mutants caught (at least 85% of 30, 70% of 20 in control) | 76.7% of 30 (miss); control passed | mutants check, feb7483 |
| Flat timing across both levels | not run | |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks of the tile, the
slice through synthesis, floorplan, scan and global placement with the
equivalence check, the slice's back end to its views, the tile's synthesis,
the early constraint checks of both levels and the floorplan check. `make
checks` runs the project's own checks of targets that the sign-off command
does not measure (lookup latency, four-state reset, SLVT share, scan shift,
utilization), and `make model` runs the protocol models.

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
