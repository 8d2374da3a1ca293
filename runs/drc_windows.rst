DRC windows
===========

Sign-off's DRC runs the kit's deck on a sample of the die's windows (36 of
the lane's 117, about a fifth of the top's 2,112), and ``--seed`` draws
others. ``make drc-seeds`` runs the drc check again with other seeds, each
into its own folder, and ``make drc-windows`` (``scripts/drc_windows.py``)
locates every drawn window by its vias and counts the windows that all draws
have covered. The script failed, as it should, on a folder without window
files.

Lane
----

The recorded sign-off run of the lane (commit 465df62, layout of 53089e9) and
23 further draws (seeds 1 to 23) all passed, with no marker outside the
rules that stock blocks break too. Together they drew 99 of the 117 windows
(84.6%)::

    die 87.696 x 122.850 um: 9 x 13 windows of 9.744 x 9.450 um
    drawn 99 of 117 windows (84.6%)

The draws are not uniform: seeds 17 to 23 added no window.
The 18 windows never drawn lie at the lane's edges, 12 of them more than a
third over the SRAMs, which have no layout here (black boxes), and six in
corners with no SRAM (the two lowest windows at each side, and two at the
east edge under the pin row). They stay unchecked by the deck.

Top
---

The top was drawn first in its sign-off run (423 windows). Four further draws
were started in an earlier pass and stopped: each draw writes about 3.4 GB of
window files, because every window holds the lanes' cells that it touches,
and two draws running beside the sign-off runs filled the disk and ended
every run on the machine.

The draws were then run one at a time, each alone on the disk's spare room,
on the base's layout of commit d441cfd (``signoff run signoff/zdec.toml
--only drc --seed N``, 47 to 73 minutes each at three or four jobs beside
other runs). Seeds 1, 2 and 3 all passed, with no marker outside the rules
that stock blocks break too. ``scripts/drc_windows.py`` over the four
draws::

    build/signoff/zdec/drc: 380 windows located, 43 without a via
    build/drcseed/top_s1/drc: 375 windows located, 48 without a via
    build/drcseed/top_s2/drc: 372 windows located, 51 without a via
    build/drcseed/top_s3/drc: 375 window files fall on 374 windows
    build/drcseed/top_s3/drc: 374 windows located, 48 without a via
    die 640.000 x 320.023 um: 64 x 33 windows of 10.000 x 9.698 um
    drawn 716 of 2112 windows (33.9%)
    drawn 716 of the 1600 windows inside the outline (44.8%)

A drawn window without a via cannot be located and is not counted, so the
share is a lower bound. Each further draw added about 100 new windows (423,
then 514, 622 and 716 in all): the draws overlap, so covering every window
this way would take many more draws than one pass allows. The top's DRC
therefore still rests on a sample, now of 45% of the windows inside the
outline. The window files of seeds 1 and 2 were deleted after counting, for
disk space; the counts above were made before that.

Top of release 1.0
------------------

The start guard moved the base's placement, so the draws above, made on the
layout of d441cfd, no longer cover the released layout. On the base of
release 1.0 (the clean-checkout run of commit 50fd053, and the same layout
built in the working checkout) the sign-off run's own draw and one further
draw (``signoff run signoff/zdec.toml --only drc --seed 1 -j 3``, 75 minutes
beside other runs) both passed, with no marker outside the rules that stock
blocks break too::

    /var/cache/.../signoff/zdec/drc: 379 windows located, 44 without a via
    build/drcseed/top_s1/drc: 374 windows located, 49 without a via
    die 640.000 x 320.023 um: 64 x 33 windows of 10.000 x 9.698 um
    drawn 514 of 2112 windows (24.3%)
    drawn 514 of the 1600 windows inside the outline (32.1%)

The ECO revision of release 1.0 was drawn once, in its sign-off run. The
lane's layout did not change, so its count above stands.

Draws of this pass
------------------

The machine was replaced before this pass, so the window files of the draws
above are gone; their counts stand as recorded. ``scripts/drc_windows.py
--lists`` now writes each draw's located windows to a list, and counts kept
lists beside window files, so a draw counts once its files are deleted.

Seeds 2 and 3 were drawn on the base of release 1.0 (the layout of commit
0a5597b, DEF identical to the release run's), one at a time with three jobs
beside the sign-off runs, and seed 1 on its ECO revision. Each draw's window
files were deleted once counted.

.. list-table::
   :header-rows: 1

   * - draw
     - layout
     - verdict
     - windows located
   * - sign-off, clean checkout of 0dfebd8
     - base of release 1.0
     - pass
     - 379 (44 without a via)
   * - seed 2 (``signoff run signoff/zdec.toml --only drc --seed 2 -j 3``)
     - base of release 1.0
     - pass
     - 373 (50 without a via)
   * - seed 3
     - base of release 1.0
     - pass
     - 371 (51 without a via; two window files fall on one window)
   * - seed 1 (``signoff run signoff/zdec_eco.toml --only drc --seed 1 -j 3``)
     - ECO revision of release 1.0
     - pass
     - 376 (47 without a via)
   * - sign-off, clean checkout of f4e96cb
     - 1.2 GHz lane
     - pass
     - 36 of 117
   * - sign-off, clean checkout of f4e96cb
     - 1.2 GHz top
     - pass
     - 377 (46 without a via)

The three draws of the base together cover 623 of the 1,600 windows inside
the outline (38.9%)::

    runs/drc_windows/base_1_0_signoff.txt: 379 windows listed
    runs/drc_windows/base_1_0_seed2.txt: 373 windows listed
    runs/drc_windows/base_1_0_seed3.txt: 371 windows listed
    die 640.000 x 320.023 um: 64 x 33 windows of 10.000 x 9.698 um
    drawn 623 of 2112 windows (29.5%)
    drawn 623 of the 1600 windows inside the outline (38.9%)

Seed 1 of the earlier pass is not in that count, because its window files are
gone; with the sign-off draw it had covered 514 windows, so the base's drawn
share lies between 38.9% and that plus seed 1's own windows. The ECO revision's seed 1 covers 376 of the 1,600 windows inside the
outline (23.5%). The clean-checkout run of release 1.1 (commit 4831209)
drew the ECO revision's sign-off windows again on the same layout; its list
(``runs/drc_windows/eco_1_0_signoff.txt``, 380 windows located, 43 without a
via) counted with seed 1 covers 513 of the 1,600 windows inside the outline
(32.1%)::

    build/signoff/zdec_eco/drc: 380 windows located, 43 without a via
    runs/drc_windows/eco_1_0_seed1.txt: 376 windows listed
    die 640.000 x 320.023 um: 64 x 33 windows of 10.000 x 9.698 um
    drawn 513 of 2112 windows (24.3%)
    drawn 513 of the 1600 windows inside the outline (32.1%)

The same run's base sign-off draw located the same 379 windows as
``base_1_0_signoff.txt``. Draws of the grade with other seeds were started
after it and stopped unfinished; they count for nothing.

``runs/drc_windows/`` keeps the lists, so later draws can be counted with
them.

Release 1.2
-----------

Spares, decap and the routing changes of release 1.2 moved every layout, so
the lists above no longer cover the released layouts. The clean-checkout run
of release 1.2 (commit 7f8ea0c) drew each level once, in its sign-off run;
every draw passed with no marker outside the rules that stock blocks break
too. ``scripts/drc_windows.py --lists`` over each draw:

.. list-table::
   :header-rows: 1

   * - level
     - windows located
     - share
   * - lane
     - 36 of 117
     - 30.8%
   * - base
     - 378 (45 without a via)
     - 23.6% of the 1,600 inside the outline
   * - notch revision
     - 380 (43 without a via)
     - 23.8%
   * - metal-only revision
     - 378 (45 without a via)
     - 23.6%
   * - 1.2 GHz lane
     - 36 of 117
     - 30.8%
   * - 1.2 GHz top
     - 380 (43 without a via)
     - 23.8%

The lists are kept as ``runs/drc_windows/*_1_2_signoff.txt``. Of release
1.2's layouts only the lanes are still handed over, and the lane's further
seeds are under Mended tops.

Mended tops
-----------

The tops laid out again for the mended settings start (run record Mended
settings start) were each drawn in their sign-off runs, and the base with
seeds 2 and 3 as well (``signoff run signoff/zdec.toml --only drc --seed N
-j 6``, about 48 minutes each, two side by side). The lane, unchanged since
release 1.2, was drawn with seeds 2 to 5 (``-j 2``, about 16 minutes
each). Every draw passed with no marker outside the rules that stock blocks
break too.

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows located
     - covered
   * - lane
     - sign-off, seeds 2 to 5
     - 36 each
     - 79 of 117 (67.5%)
   * - base
     - sign-off, seeds 2 and 3
     - 380, 372 and 373
     - 623 of the 1,600 inside the outline (38.9%)
   * - notch revision
     - sign-off
     - 381 (42 without a via)
     - 23.8%
   * - metal-only revision
     - sign-off
     - 380 (43 without a via)
     - 23.8%
   * - 1.2 GHz top
     - sign-off
     - 378 (45 without a via)
     - 23.6%

The 1.2 GHz lane is release 1.2's, and its sign-off draw is the list above.
The lists are ``runs/drc_windows/lane_1_2_seed2.txt`` to ``seed5.txt`` and
``runs/drc_windows/*_mended_*.txt``.

