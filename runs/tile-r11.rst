tile-r11: detailed route and finish again, ports' nets under the ports' names
=============================================================================

``make THREADS=8 tile-gds tile-reports tile-views`` on the cached stages of
``tile-r10``. Two flow changes reached the tile's last stages. The detailed
route script now writes a marker report after every pass and takes an end
pass (unset for the tile), so the route ran again. The finish script now
gives every output port's net the port's name. Before, the nine port nets
that a port buffer or a repair buffer had taken over (``operand_out[0]``,
``[3]``, ``[4]``, ``[14]``, ``[15]`` and the four scan outputs) were
written as ``assign`` statements, and OpenSTA's reader left those ports
unconnected inside the block's hierarchy: the flat timing check found no
path through the tiles' scan outputs (run ``checks-5``).

The route repeated ``tile-r10`` at the same thread count: 14,462, 2,139,
1,517, 50, 14, 14, 3, 3 and 0 markers after its passes, 50.5 minutes with
the top's placement running beside it. Every final figure is the one of
``tile-r10``::

   RESULT 9_final_SS clock at default: 8250 register pins, insertion 261.1 ps mean (238.4 to 281.8), skew 43.4 ps
   RESULT 9_final_SS at default: setup WNS 0.4 ps, TNS 0 ps, hold WNS 24.8 ps, TNS 0 ps
   RESULT 9_final_FF at default: setup WNS 41.5 ps, TNS 0 ps, hold WNS 1.8 ps, TNS 0 ps
   RESULT 9_final_SS: 42807 cells, 7403.0 um2, utilization 64.0%, SLVT 788 (1.8%), hold buffers 3003, 219.4 um2 (3.0% of cell area)

The abstract and the three timing views are byte-identical to those of
``tile-r10``, so the top's stages keyed on them did not run again. The
netlist has no ``assign`` left.

Sign-off of the new netlist, ``signoff run signoff/scu_tile.toml --record
-j 8`` (run ``tile_full_s6``)::

   SIGNOFF PASS scu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
