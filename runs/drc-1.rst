drc-1: DRC draws over half of layout 7
======================================

The drc check of the sign-off runs the kit's deck on 152 of the die's 756 windows (14 columns of
9.49 um by 54 rows of 9.84 um), drawn by a seed. signoff-2 and signoff-3 had covered about 235
windows of layout 6. For layout 7 the whole run of signoff-4 drew the default seed, and seven
more runs of drc alone drew seeds 3 to 9, each with its own out folder, beside other work:

.. code-block:: text

   signoff run signoff/catmint_fru.toml --only drc --seed N -v -j 2 --out build/signoff/drc-N

Each of the eight passed with no judged marker (drc_violations = 0). scripts/drc_windows.py reads
the windows that each run cut (window*.gds in its drc folder) and places each on the grid, from the
layers that the cut clips:

============  ========  ===========  ========  ==================
draw          windows   new          union     stock markers
============  ========  ===========  ========  ==================
signoff-4     152       152          152       147,888
seed 3        152       98           250       148,969
seed 4        152       62           312       144,557
seed 5        152       26           338       149,297
seed 6        152       29           367       144,383
seed 7        152       18           385       149,810
seed 8        152       13           398       149,250
seed 9        152       13           411       148,193
============  ========  ===========  ========  ==================

The union is **411 of 756 windows (54.4%)**. The release run (release-1.0) drew the default seed
again, the same 152 windows as signoff-4. The draws are not uniform. Windows with cells are drawn
far more often than windows over the SRAMs, where the macros are black boxes and only the supply
straps are drawn. By columns from west to east the union holds 13, 13, 19, 30, 43, 45, 47, 25, 13,
15, 26, 41, 42 and 39 of the 54 windows. Columns 0 to 3 lie over column A and columns 7 to 10 over
the banks, so most of the 345 windows left out are over macros.

Every marker in the eight runs' raw files was read. All 1,182,347 lie in the rules that the kit's
stock blocks break too, which the check counts but does not judge:

===============  =========  ===============  =========
rule             markers    rule             markers
===============  =========  ===============  =========
V7.M8.AUX.2      477,569    M4.S.5           38,466
V5.M6.AUX.2      210,249    M5.S.5           11,203
V4.M5.AUX.2      150,554    LIG.LISD.S.7     1,992
M1.S.2           86,850     V0.S.1           1,380
LIG.S.4-5        84,837     M4.S.3           524
V2.M3.AUX.2      69,583     M4.S.4           238
V6.M7.AUX.2      48,859     GATE.S.1         43
===============  =========  ===============  =========

No marker of any other rule was found, so,
unlike layout 6's runs, there were no markers in window margins to check again on the full GDS.

V7.M8.AUX.2 (via arrays under the M8 straps) is the largest class, since the denser M8 of run
ir-1 carries more via arrays. It is one of the platform's supply-grid rules that stock blocks
break.

Not checked: the other 345 windows, most of them over the SRAMs. The SRAMs' own layout is not in
the GDS (the kit's cells are empty), so their spacing and shorts are checked only against their
LEF pins and obstructions.
