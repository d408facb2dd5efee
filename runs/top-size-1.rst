top-size-1: what the shear unit needs at the pair rate
======================================================

The synthesized top has 68,772 cells (run ``top-syn-2``) against the
specification's limit of 48,000. This study asked whether any numeric scheme
for the shear unit reaches that limit while it keeps one pair every three
cycles, the 482-bit context, the outward rounding with two guard bits and the
stored-code interval ``((q - 1) u, (q + 2) u)`` on which the tile's
``CORNER_SLACK`` rests. It changed no file of the design.

What was run
------------

Three syntheses of the RTL of ``top-retime-2`` with the flow's Yosys and ABC
script, and one synthesis per building block below. The scripts that switch
the hierarchy and black boxes were kept in the build folder only.

========================================  ==========
synthesis                                 cells
========================================  ==========
top, flat, shear unit as a black box      34,274
shear unit alone, flat                    36,704 (4,356 flops)
top, hierarchy kept                       84,371 (shear unit 46,989)
========================================  ==========

So the other units leave the shear unit about 13,700 cells at the limit.

Cost of the arithmetic
----------------------

At one pair every three cycles each cycle needs three position products,
three direction products, three position differences and ten to twelve
alignment shifts (each value ``a - S b`` brings both terms to the code grid).
Measured one block at a time, flat:

=================================================  ===========  ==========
block                                              cells each   per cycle
=================================================  ===========  ==========
24 x 24 truncated Booth product, carry-save        1,239        3,717
12 x 24 direction product, carry-save              738          2,214
input converters and 42-bit differences            --           3,709
alignment shift, 44 to 27 bits                     401          4,000 to 4,800
final addition, about 27 bits                      220 to 300   about 1,500
=================================================  ===========  ==========

These come to about 16,000 cells before any pipeline register, select
multiplexer, t conversion or exponent logic. With the registers that a
1.0 GHz pipeline needs, a shear unit lands at about 19,500 to 21,000 cells,
and the top at about 52,000 to 53,000.

Schemes considered
------------------

- Bounding ``E`` before the multiply and truncating the products keeps the
  interval (a product error of a sixteenth of a code unit), but the values
  still wait for their lengths, and the unit comes to about 20,000 cells. It
  also loosens ``E`` by one or two bits for ordinary rays.
- Floating-point differences cost more than the converters and subtractors
  that they replace (1,593 cells each against 1,236).
- Narrower differences on a coarser grid save about 900 cells and lose up to
  nine bits of code for small triangles far from the origin, which cuts
  function.
- Merging pipeline stages saves at most 1,000 cells and lengthens the paths
  that already fail placed timing.

Even with every saving combined the unit stays above about 17,500 cells.
Halving the pair rate would bring it to about 11,000 to 12,000 cells, but the
sustained workload would then need about twelve jobs a pair to keep the tiles
busy. The size limit therefore stays open (``holdenite_scu:size`` in
``signoff/pending``), and the design keeps the exact scheme of the
specification.

Not checked: none of the schemes was written as RTL or modelled, so their
figures are estimates from block syntheses.
