R97: ECO 2 bank route outside the released abstract
====================================================

The first route of the bank's change (commit 0060d90's route without the
blocked area, eco/eco2-bank.eco on group 31) connected 7 spares and wired
17 nets in 2 s with no router violation on them. Its timing was release
1.4's (setup +0.456 ns at slow, hold +0.052 ns at fast in the flow's own
report, as in the release), and hold through the changed nets was 1.009 ns
at slow and 0.371 ns at fast.

The LEF written again from the changed bank was not release 1.4's. Its
obstructions are the bank's own shapes, merged, and the new wires on Metal4
lay where the released LEF leaves Metal4 free:

.. code-block:: text

   abstract: Metal2 needs 0.000 um2 outside the release's obstructions
   abstract: Metal4 needs 259.967 um2 outside the release's obstructions
   abstract: 207 pins and size 1721.76 x 880.74 um compared
   CHECK abstract FAIL Metal4 needs 259.967 um2 more

The released top routes over the banks wherever their LEF leaves a layer
free, so a new bank wire there can meet a top wire in the merged GDS, which
neither level's own checks would see. The pins and size were equal; only
the order of the pins in the file differed.

The scratch route now blocks, on Metal2 to Metal4, the area that release
1.4's LEF leaves free (4,793 rectangles, ``flow/eco2/abstract.py holes``).
The changed nets then route in 775 um, again with no violation on them,
and the new LEF needs no area outside the release's on any layer, so the
release's LEF stands as the changed bank's abstract:

.. code-block:: text

   abstract: Metal4 needs 0.000 um2 outside the release's obstructions
   CHECK abstract PASS the release's LEF covers the changed bank

The router reports 14,037 faults of held wires against the blocked area,
where the abstract's obstructions end at the wires' edges. They belong to
the scratch session alone, which writes only the changed nets, and
``flow/eco2/splice.py`` fails on any fault that touches a changed net (seen
to fail on one such fault added to the report).

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - With the blocked area
   * - wire on Metal2, Metal3, Metal4
     - 28, 371, 362 um
     - 36, 383, 355 um
   * - vias
     - 152
     - 154
   * - router violations on the changed nets
     - 0
     - 0
   * - area needed outside the released LEF
     - 259.967 um2 on Metal4
     - 0
