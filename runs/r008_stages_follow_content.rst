Stages follow content
=====================

Before commit fc1178c each stage of both levels was redone when any of its
inputs was newer than its output. A checkout or a copied file therefore
rebuilt stages whose inputs had not changed, and in r006 a top target
rebuilt the partition's GDS after the partition's passing run, from an
unchanged layout, so that the top's LVS and levels checks found no
passing run of that file.

Since then every stage's output depends on a stamp beside it
(``OUTPUT.inputs``), which holds the SHA-256 digest of each input file
(RTL, scripts, settings files, constraints, libraries and the stage
before) and of the stage's settings, the thread count among them
(``flow/stamps.mk``, ``scripts/content_stamp.py``). The stamp is
rewritten only when a digest changes, and only then is its stage redone.
``make signoff`` builds the partition, signs it off, builds the top and
stops if the partition's GDS or views differ from those that the
partition's run judged.

Both cases below were run on commit f7c407c, in a fresh clone whose
``build`` was a copy of a complete build of both levels (partition and
top to GDS and views).

A checkout laid anew over the build redid nothing:

.. code-block:: text

   $ make bf-back top-back
   real    0m12.610s

The 12 seconds are the digests of every stage's inputs. A comment line
added at the top of ``flow/top_route.tcl`` redid the top's routing stage
and nothing before it:

.. code-block:: text

   $ make bf-back top-back
   stamp: 6_route.odb redone for flow/top_route.tcl
   route: 0 routing violations, 0 antenna violations, 0 wiring faults, 0 rings of wire
   route: slow setup 0.745 ns, hold 0.392 ns
   route: fast setup 2.490 ns, hold 0.123 ns
   real    0m37.923s

The router wrote a routed database equal byte for byte to the one before,
since the script's commands had not changed and the thread count is
fixed, so the finish stage's stamp was unchanged and the finish, GDS and
view stages were kept. A change that alters a stage's output redoes every
later stage whose inputs then differ.
