# Holdenite-SCU

Holdenite-SCU is the displaced micro-mesh shell culler of a ray-tracing
GPU's intersection pipeline. A ray and a base triangle arrive on a 256-bit
request link. The top shears them into ray space in 24-bit fixed point,
walks the base triangle's subdivision tree from a per-ray stack, and sends
each node's four children to a row of four culling tiles. A tile builds the
six prism corners of its child from an 11-bit height range and rejects the
child when all corners lie on one side of the ray in x, y, x+y or x-y, or
outside the t interval. Surviving leaves leave on a 64-bit result link. The
block is built on ASAP7 at 1.0 GHz as a top, `holdenite_scu`, with
`ROWS` x 4 copies of one hardened tile, `scu_tile`.

![Placed tile](runs/scu_tile_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and link
formats are in [doc/interface.rst](doc/interface.rst), and the review table
is [doc/design_review.rst](doc/design_review.rst).

## Status

TARGETS_TABLE

## Use

Tools that the project needs, all on the build machine's PATH: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Python 3, GNU make, and
`signoff`, the sign-off command, which judges every level. Only a run of
`signoff` that ends in SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the test command: model test, sign-off of design and bench at both levels, the tile through global placement, early sign-off of both levels, floorplan check |
| `python3 -m unittest model.test_model` | the model's own test |
| `python3 -m model.gen_cases` | regenerates tests/cases |
| `make tile-place`, `make top-place` | a level through detailed placement |

`build/` holds every result and is never committed.
