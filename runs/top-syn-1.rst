top-syn-1: first synthesis of the top
=====================================

The top was synthesized with ``make top-synth`` from the first complete RTL,
with ``scu_tile``, ``fakeram_256x64`` and ``fakeregfile_128x64`` kept as
black boxes (the tile by its own RTL, the SRAMs by their models).

Three things stopped the first attempts. Yosys-slang rejects the RTL's
concurrent assertions ("encountered unsupported SVA feature"), so the top's
synthesis passes ``--ignore-assertions``. A black-boxed tile keeps the
tile's local parameters on every instance (``scu_tile #(.C_W(...), ...)``),
which OpenROAD's netlist reader refuses ("STA-0171 syntax error"), so the
recipe strips parameters from black-box instances. The design file list
lacked ``rtl/scu_fp_decode.sv``, which was added.

The netlist is far larger than the plan:

=======================  ==========  ==========================
figure                   planned     top-syn-1 (two snapshots)
=======================  ==========  ==========================
cells                    16,000      88,344, then 72,119
cell area (um2)          --          11,182, then 9,475
flops                    --          11,124, then 10,461
=======================  ==========  ==========================

The specification's limit is 32,000 cells, and a synthesized netlist may
hold 1.5 times that (48,000), so the size check will fail on this RTL. The
flops alone (about a third of the area) come from the request FIFO, the
shear unit's pipeline, the 32 slots and the result queue. Scan flops will
add about 0.07 um2 each.

Not checked here: equivalence, the scan swap of the top (the flow's scan
script reads no macro LEFs yet) and the size check itself.
