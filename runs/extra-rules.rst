The kit's extra DRC rules
=========================

Sign-off leaves the kit's extra rules out, and this record gives each run of
them apart from it, the latest first.

Release 1.3 (closing run 7)
---------------------------

The sign-off command ran all six extra decks on release 1.3's own GDS, in
the release clone (commit 1b48480), from 03:51 to 08:54 UTC on 25 December,
with a copy of the configuration that differs from signoff/moco.toml only in
``extra_rules = true`` and ``patience = 6`` (a time-out of 360 minutes a
deck), kept outside the repository::

    signoff run signoff/extra_rules.toml --only drc -j 8 --out .../latchup/rel13-signoff/out
    PASS  drc          3 of 3 items passed, 18199 s
    extra4.log: Rule LU.c: 0 error(s)
    extra4.log: Rule LU.c1: 0 error(s)
    extra4.log: KLayout DRC run for maximum ruleSet completed in 17997.68 seconds

The GDS that it read is the release's ``6_final.gds``, byte for byte the
hand-off's ``moco.gds`` (equal MD5 sums).

====== ============================ ========= ==========
deck   first rules                  markers   time
====== ============================ ========= ==========
extra0 NW.a, NW.c and front end     0         9,141 s
extra1 LU.a                         0         734 s
extra2 LU.d                         0         628 s
extra3 LU.d1                        0         697 s
extra4 LU.c, LU.c1                  0         17,998 s
extra5 M1.c to metal rules          0         327 s
====== ============================ ========= ==========

The main decks (front end, back end, wells) ran in the same job and found
nothing either. All the kit's extra rules, LU.c and LU.c1 included, hold on
release 1.3's layout. The latch-up deck took 5 hours on one thread in flat
mode, the mode in which the sign-off command runs it: it fits in a working
session on its own, but not beside a release run, so a release leaves the
extra rules out and this run stands in for them.

Before that run, the kit's whole extra deck (``sg13g2_maximal.drc``) was
started apart from sign-off in KLayout's deep mode, with the switches that
the kit's runner (``run_drc.py``) passes; the runner has two run modes, flat
and deep, and a thread count, but no tiled mode::

    klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
      -rd input=c7_final.gds -rd topcell=moco -rd report=maximal.lyrdb -rd log=maximal.log \
      -rd run_mode=deep -rd threads=4 \
      -rd drc_json=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json \
      -rd no_recommended=false

It read closing run 7's GDS, which equals the release's in every cell and
shape, from 00:27 UTC, and a first run on release 1.2's GDS with 6 threads
from 22:07. Both ran on one core for most of the time, since the latch-up
rules run through KLayout's single-threaded operations, and neither had
ended when the work stopped at 03:42 (after 3 hours 15 minutes and 5 hours
34 minutes), so deep mode was no quicker here than flat. The deck reports
its rules only at its end.

Layers read by each deck
------------------------

The sign-off command cuts each extra deck out of the kit's whole deck
(``libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc`` in the PDK)
and keeps only the layer definitions (``source.polygons("8/0")``,
``source.labels("63/0")``) and derived layers that its own rules need. The
table gives the GDS layers that each deck reads. They were traced in the six
scripts of the release 1.3 run (``extra0.drc`` to ``extra5.drc`` in the
run's ``drc`` folder), from the output of every rule back through the derived
layers to the layer definitions, and every rule was traced again in the kit's
deck with the same result. Each deck reads every layer that it defines, so
none defines a layer that it leaves unused. The run kept the deck's filler,
latch-up and recommended rules on, so no rule was skipped.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Deck
     - Rules
     - Layers read
   * - extra0
     - 179 rules: NW, PWB, NBL, NBLB, Act, AFil, TGO, Gat, GFil, pSD, nSDB,
       EXTB, Sal, Cnt, CntB, npnG2, npn13G2, npn13G2L, npn13G2V, Rsil, Rppd,
       Rhi, nmosi, Sdiod, Pad, Padc, Seal, MIM, LBE
     - 49: Activ 1/0, Activ.mask 1/20, Activ.filler 1/22, BiWind 3/0,
       GatPoly 5/0, GatPoly.filler 5/22, Cont 6/0, nSD 7/0, nSD.block 7/21,
       **Metal1 8/0**, Passiv 9/0, **Metal2 10/0**, **Metal2.pin 10/2**,
       BasPoly 13/0, pSD 14/0, DigiBnd 16/0, **Via1 19/0**, RES 24/0,
       SRAM 25/0, TRANS 26/0, SalBlock 28/0, **Via2 29/0**, **Metal3 30/0**,
       NWell 31/0, nBuLay 32/0, nBuLay.block 32/21, EmWind 33/0, MIM 36/0,
       EdgeSeal 39/0, dfpad 41/0, dfpad.pillar 41/35, ThickGateOx 44/0,
       PWell.block 46/21, **Via3 49/0**, **Metal4 50/0**, TEXT 63/0,
       **Via4 66/0**, **Metal5 67/0**, Recog 99/0, Recog.esd 99/30,
       Recog.diode 99/31, EXTBlock 111/0, TopVia1 125/0, TopMetal1 126/0,
       PolyRes 128/0, Vmim 129/0, TopVia2 133/0, TopMetal2 134/0, LBE 157/0
   * - extra1
     - LU.a
     - 16: Activ 1/0, GatPoly 5/0, Cont 6/0, nSD 7/0, nSD.block 7/21,
       **Metal2.pin 10/2**, pSD 14/0, TRANS 26/0, SalBlock 28/0, NWell 31/0,
       nBuLay 32/0, ThickGateOx 44/0, PWell.block 46/21, TEXT 63/0,
       Recog.esd 99/30, Recog.diode 99/31
   * - extra2
     - LU.d
     - 10: Activ 1/0, GatPoly 5/0, Cont 6/0, nSD 7/0, nSD.block 7/21,
       pSD 14/0, NWell 31/0, PWell.block 46/21, TEXT 63/0, Recog.esd 99/30
   * - extra3
     - LU.d1
     - 19: Activ 1/0, GatPoly 5/0, Cont 6/0, nSD 7/0, nSD.block 7/21,
       pSD 14/0, TRANS 26/0, SalBlock 28/0, NWell 31/0, nBuLay 32/0,
       MIM 36/0, ThickGateOx 44/0, PWell.block 46/21, TEXT 63/0,
       **Metal5 67/0**, Recog.esd 99/30, Recog.diode 99/31, TopMetal1 126/0,
       Vmim 129/0
   * - extra4
     - LU.c, LU.c1
     - 8: Activ 1/0, GatPoly 5/0, Cont 6/0, nSD 7/0, nSD.block 7/21,
       pSD 14/0, NWell 31/0, PWell.block 46/21
   * - extra5
     - 88 rules: M1 to M5 (c, c1, d), M1Fil to M5Fil, V1 to V4 (b1, c1),
       TM1Fil, TM2Fil, Slt
     - 37: Cont 6/0, **Metal1 8/0**, Metal1.filler 8/22, Metal1.slit 8/24,
       Passiv 9/0, **Metal2 10/0**, Metal2.filler 10/22, Metal2.slit 10/24,
       **Via1 19/0**, SRAM 25/0, TRANS 26/0, **Via2 29/0**, **Metal3 30/0**,
       Metal3.filler 30/22, Metal3.slit 30/24, MIM 36/0, EdgeSeal 39/0,
       dfpad 41/0, dfpad.pillar 41/35, dfpad.sbump 41/36, **Via3 49/0**,
       **Metal4 50/0**, Metal4.filler 50/22, Metal4.slit 50/24,
       **Via4 66/0**, **Metal5 67/0**, Metal5.filler 67/22,
       Metal5.slit 67/24, Recog 99/0, TopVia1 125/0, TopMetal1 126/0,
       TopMetal1.filler 126/22, TopMetal1.slit 126/24, TopVia2 133/0,
       TopMetal2 134/0, TopMetal2.filler 134/22, TopMetal2.slit 134/24

Metal1 to Metal5, Via1 to Via4 and Metal2.pin are in bold. extra0 and
extra5 read all nine drawing layers, and extra3 reads Metal5. The only pin datatype
that any deck reads is Metal2.pin (10/2), in extra0 and extra1, and no deck
reads a text datatype of a metal (such as 8/25). extra2 (LU.d) and extra4
(LU.c, LU.c1) read no metal or via layer at all. When you compare two
layouts layer by layer, a deck needs a new run only where a layer that it
reads differs, so a change confined to the metal and via layers leaves the
results of extra2 and extra4 as they are.

extra1 and extra3 read metal only to recognize devices. LU.a reads
Metal2.pin only where it overlaps TRANS (the emitter pin of an npn), and
LU.d1 reads Metal5, TopMetal1 and Vmim only to pick the MIM shapes that they
touch (an RF MIM capacitor and its tie). Release 1.3's ``checked.gds`` from the same run has no
TRANS (26/0) or MIM (36/0) shape, counted per layer with KLayout's Python
module, so as long as the layout has none, a metal change cannot move these
two results either. extra0 reads Metal1 directly in Cnt.h and CntB.h (Cont
and ContBar covered by Metal1), and extra5 holds the metal and via rules
themselves, so both must run again after any change of metal.

Release 1.4
-----------

Release 1.4 changes nine layers of release 1.3's GDS: Metal1 (Via1 pads only)
to Metal5 and Via1 to Via4 (run record *PENABLE in metal alone*, section
Changed masks). By the table above, extra0, extra3 and extra5 read a changed
layer and must run again. extra1 reads Metal2 only through Metal2.pin (10/2),
which did not change, and extra2 and extra4 read no metal or via layer, so
these three keep release 1.3's result (0 markers).

The sign-off command has one switch for all six decks, so the run below ran
all of them. It read the GDS of run 6 of the change (variant p1, the patch on
closing run 7's database). The release run's GDS was compared with it layer by
layer and found equal (run record *Release 1.4*)::

    make extra-rules VARIANT=p1 JOBS=4
    = signoff run signoff/moco.toml -D rules=extra_rules --only drc -j 4 -D variant=p1 --out build/signoff/extra-rules-p1
    (started 2026-12-25 11:23 UTC)

====== ================== ========= =========================================
deck   ended (UTC)        markers   note
====== ================== ========= =========================================
extra5 11:47, 417 s       0         metal and via rules, 0 of every rule
extra3 11:50, 775 s       0         LU.d1
extra1 11:40, 921 s       0         LU.a, not needed
extra2 11:37, 735 s       0         LU.d, not needed
extra0 14:02, 9,457 s     0         front end, Seal, Pad, MIM and LBE, with metal
extra4 not ended          none      LU.c and LU.c1, not needed; ended with the work
====== ================== ========= =========================================

Every deck that reads a changed layer found nothing: extra0 (``Number of DRC
errors for maximum rule set: 0``, 9,457 s against 9,141 s on release 1.3),
extra3 and extra5, whose 93 rule lines all read 0. The latch-up deck extra4
reads none of the changed layers and keeps release 1.3's result; it was still
running when the work stopped, so the run gave no verdict, and the table's
results are read from each deck's own log.

Release 1.5's first attempt
---------------------------

Release 1.5 changes every layer. All six decks ran on the GDS of trial t7,
whose DEF and netlist the first ``make release`` of release 1.5 repeated
byte for byte (run record *Release 1.5*)::

    make -f flow/checks/extra_rules.mk extra-rules VARIANT=t7 JOBS=6
    = signoff run signoff/moco.toml -D rules=extra_rules --only drc -j 6 -D variant=t7 --out build/signoff/extra-rules-t7
    (started 2026-12-25 17:19 UTC)

====== ================== ========= =========================================
deck   ended (UTC)        markers   note
====== ================== ========= =========================================
extra2 17:28              0         LU.d
extra1 17:31              0         LU.a
extra5 17:39              0         metal and via rules
extra3 17:46              0         LU.d1
extra0 19:31, 7,893 s     0         front end, Seal, Pad, MIM and LBE, with metal
extra4 not ended          none      LU.c and LU.c1; ended with the work
====== ================== ========= =========================================

The markers are the items of each deck's report database, and the main
decks (front, back and wells) found none either. The release that follows
will differ from t7 in the ECO's hold buffers (trial t8), so every deck ran
again on t8's GDS (section *Release 1.5*).

Release 1.5
-----------

All six decks ran again on the GDS of trial t8. ``flow/eco/mask_diff.py``
finds 0 of 35 layers changed between that file and release 1.5's own GDS
from its release run, so the result holds for the release (run record
*Release 1.5*)::

    make -f flow/checks/extra_rules.mk extra-rules VARIANT=t8 JOBS=6
    = signoff run signoff/moco.toml -D rules=extra_rules --only drc -j 6 -D variant=t8 --out build/signoff/extra-rules-t8
    (started 2026-12-25 19:58 UTC)

====== ================== ========= =========================================
deck   ended (UTC)        markers   note
====== ================== ========= =========================================
extra2 20:08, 491 s       0         LU.d
extra1 20:11, 645 s       0         LU.a
extra5 20:20, 265 s       0         metal and via rules
extra3 20:26, 471 s       0         LU.d1
extra0 22:18, 8,252 s     0         front end, Seal, Pad, MIM and LBE, with metal
extra4 00:58, 17,891 s    0         LU.c and LU.c1
====== ================== ========= =========================================

The markers are the items of each deck's report database, and the main
decks (front, back and wells) found none either. The run ended at 00:58:57
UTC on 2026-12-26 with the drc check passed (3 of 3 items, 862 KLayout
rules, 18,052 s) and the verdict SIGNOFF PARTIAL, as a run of one check
ends. Every deck of the kit's extra rules is therefore clean on release
1.5's layout, the latch-up rules included. Density was not checked, and the
SRAM macros are black boxes, as in sign-off.

How the earlier runs were made
------------------------------

Sign-off leaves the kit's extra rules out (``decks.extra_rules = false`` in
signoff/moco.toml), as a release does for a design of over 10,000 cells. They
were run apart from sign-off, with a copy of the configuration that differs
only in ``extra_rules = true``, kept outside the repository::

    signoff run signoff/extra_rules.toml --only drc -j 3 --out build/signoff/extra-full3

The run read the GDS of full pass 3. The closing flow changed the grid
(Metal5 straps between rails) and the routing since, so the same run was
started on closing run 1's GDS, the layout of release 1.0. A first start at
05:22 was ended with the session before it had a result. A second start,
with ``patience = 6`` in the copy (a time-out of 360 minutes a deck), ran
from 07:10::

    signoff run signoff/extra_rules.toml --only drc -D variant=c1 --out build/signoff/extra-c1

Release 1.0 (closing run 1)
---------------------------

====== ============================ ========= ==========
deck   first rules                  markers   time
====== ============================ ========= ==========
extra0 NW.a, NW.c and front end     0         7,996 s
extra1 LU.a                         0         730 s
extra2 LU.d                         0         661 s
extra3 LU.d1                        0         519 s
extra4 LU.c, LU.c1                  0         20,009 s
extra5 M1.c to metal rules          0         281 s
====== ============================ ========= ==========

The run ended at 12:47 UTC with the drc check passed in 20,208 s::

    PASS  drc  ... ran 862 KLayout rules
    extra4.log: Rule LU.c: 0 error(s)
    extra4.log: Rule LU.c1: 0 error(s)
    extra4.log: KLayout DRC run for maximum ruleSet completed in 20009.1 seconds

All six decks found nothing on the release 1.0 layout. The latch-up deck
with LU.c and LU.c1 took 5 hours 33 minutes on one thread in flat mode, the
mode in which the sign-off command runs it. An earlier version of this record
said that deck had no result, because the run was still going when that
version was written. The GDS of releases 1.1 and 1.2, whose standard cells
moved, was not run with the sign-off command.

Full pass 3
-----------

The extra rules ran as six KLayout decks, each on one thread.

====== ============================ ========= ==========
deck   first rules                  markers   time
====== ============================ ========= ==========
extra0 NW.a, NW.c and front end     0         8,730 s
extra1 LU.a                         0         816 s
extra2 LU.d                         0         632 s
extra3 LU.d1                        0         641 s
extra4 LU.c, LU.c1                  not done  stopped at 180 min
extra5 M1.c to metal rules          0         347 s
====== ============================ ========= ==========

The run ended::

    ERROR drc          2 of 3 items passed, 10976 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../extra-full3/drc/extra4.log

Five of the six decks found nothing. The latch-up deck with LU.c and LU.c1
was stopped by the command's time-out after 180 minutes, so those two rules
are unchecked. A longer run needs a larger ``patience`` in the copied
configuration.

Density
-------

Sign-off does not check density unless ``decks.density`` is set. A copy of
the configuration with ``density = true`` ran the main decks and the density
rules on closing run 1's GDS::

    signoff run signoff/density.toml --only drc -D variant=c1 -j 2 --out build/signoff/density-c1
    FAIL  drc          3 of 16 items passed, 1241 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M1Fil.h: 9 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
            fail rule/M2.j ... M5.j, M2Fil.h ... M5Fil.h (18 windows each), TM1.c

The block has no metal or Activ fill, and these are minimum density rules,
so every layer misses them. The flow adds no fill, and the integration
notes leave the fill of the block's area to the chip. This stays open.
