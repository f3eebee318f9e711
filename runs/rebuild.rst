rebuild10 and rebuild11: releases from their commits
====================================================

The repository holds no release tags, so the releases were rebuilt from their commits with
``make release-build`` of 21cc40e, which takes the commit from releases.mk, adds a detached work
tree of it under ``build/releases/`` and runs ``make back-end views`` there. Both runs used 4
threads, on a machine that other jobs were loading.

=========  =======  =======  ========================================  ===============
run        release  commit   command                                   time
=========  =======  =======  ========================================  ===============
rebuild11  1.1      a5ad7ab  ``make release-build RELEASE=1.1          8 min 47 s
                             THREADS=4``
rebuild10  1.0      5fea107  ``make release-build RELEASE=1.0          6 min 12 s
                             THREADS=4``
=========  =======  =======  ========================================  ===============

Of each time, the views took 107 s for 1.1 and 72 s for 1.0, and the rest went to synthesis and
the layout to GDS with its reports. Release 1.1 was then built again from a clean clone of
21cc40e, whose ``build/`` was a plain folder in the checkout rather than a link, in 9 min 9 s.
That gave the same routed database and DEF (equal sha256) and a GDS that ``strmcmp`` found equal
to the first. The GDS files differ in 1,068 bytes, which are the time stamps of the records.

Release 1.1 against signoff6
----------------------------

The final report of the flow (``build/releases/1.1/build/flow/irbis_cfr/reports/6_final.rpt``)::

    setup WNS       17.9 ps
    hold WNS        11.1 ps
    cells         146211
    cell area    24197.2 um2

=======================  ==================  ==================
figure                   route6, signoff6    rebuild11
=======================  ==================  ==================
synthesized cells        133,283             133,283
placed cells             146,211             146,211
  flip-flops             32,736              32,736
  clock gates            134                 134
  clock buffers          1,477               1,477
  hold buffers           3,774               3,774
  other buffers          3,833               3,833
  inverters on QN        14,197              14,197
  other inverters        17,438              17,438
  other logic            72,622              72,622
standard-cell area       24,197.2 um2        24,197.2 um2
final setup WNS, flow    +17.9 ps            +17.9 ps
final hold WNS, flow     +11.1 ps            +11.1 ps
overflow, router DRC     12 (0), 0 (0)       12 (0), 0 (0)
clk at SS                254.1 to 299.0 ps   254.1 to 299.0 ps
port registers           10.5 ps             10.5 ps
=======================  ==================  ==================

The synthesis report counts 133,304 cells with the 21 SRAMs, and the sign-off size check counts
133,283 without them. The rule report gave trunk wire below M5 0, padding violations 0 and shapes
on reserved tracks 0. In the views, the track check and the trial top passed, the models agreed
with the block within 0.4 ps (func) and 0.7 ps (shift), and the release compare found the
outline, the 216 abstract pins, the open reserved tracks and the 214 pin table rows equal to
release 1.0. Nothing differs, so no cause had to be found.

Release 1.0 against signoff5
----------------------------

=======================  ==================  ==================
figure                   route5, signoff5    rebuild10
=======================  ==================  ==================
synthesized cells        137,188             137,188
placed cells             159,955             159,955
standard-cell area       25,217.9 um2        25,217.9 um2
final setup WNS, flow    +12.7 ps            +12.7 ps
final hold WNS, flow     +7.6 ps             +7.6 ps
overflow, router DRC     8 (0), 0 (0)        8 (0), 0 (0)
clk skew SS / TT / FF    31.4 / 23.2 / 19.2  31.4 / 23.2 / 19.2
=======================  ==================  ==================

The flow of 5fea107 does not yet count the cells by kind. The routed database has the sha256 of
route5's database, 27690e22...903caf34, that tests/cases/views_1.0/ records, and the abstract
and pin table equal those kept there byte for byte. The compare of 21cc40e passed on these views.

Not run
-------

The sign-off command was not run on either rebuild, so signoff6's sign-off slack of +23.5 ps
setup and +9.6 ps hold, and signoff5's +15.6 and +8.2 ps, were not measured again. The figures
above are the flow's own. Release 1.0 was built once, and not from a clean clone. The failure
paths of the target were each seen once: an unknown or missing release name, a folder at
``build/releases/1.1`` that is not a work tree, a tree at another commit (054ce60) and a tree
with a changed file each stop it before make runs.

rebuild14: release 1.3 after the level settings
-----------------------------------------------

Once the build was keyed on the level (commits dc9fe4f to e7672b4), ``make release-build
RELEASE=1.3 THREADS=4`` was run again to show that the releases still build from their commits.
It built release 1.2 inside the tree of 8066a51, applied the metal change (46 nets rerouted, none
outside the change list) and wrote the views in 559 s. Its final DEF
(``build/releases/1.3/build/metal_eco/6_final.def``) has the sha256 cca2a664...b93a49, which is
the DEF of signoff9, and the release 1.2 DEF inside the tree has efed1859..., as recorded for
signoff8. signoff9's own file is not on this machine, so the match rests on the recorded prefix
and on the DEF of the earlier build in the working folder, which ``cmp`` found equal. The
sign-off command was not run on this rebuild.
