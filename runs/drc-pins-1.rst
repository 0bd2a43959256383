drc-pins-1: the top's M4.W.3 markers and the register files' pins
=================================================================

Sign-off's DRC of the routed top of run rebuild-4 (before its ECO stage, on the partition's routed GDS of that run) failed on 862 markers of rule M4.W.3, all inside the partition copies' dies. The partition's own DRC of the same GDS passes.

The first try named each register file's LEF in the top's sign-off configuration (``lef`` beside ``model`` in its two ``[[macro]]`` entries) and ran the DRC group alone on that database, ``signoff run signoff/jodhpur_rtu.toml --only drc -D top_variant=base -D partition_views=build/flow/results/asap7/rtu_partition/base -j 4`` (81 minutes, beside the partition's detailed route):

.. code-block:: text

   OPEN  drc  3 of 4 items passed, 4835 s
         fail rule/M4.W.3: 862 of 'M4 vertical width may not be an even integer multiple of its minimum width'
         note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram7_64x28
         note: the deck ran on 304 of the die's 1520 windows

The markers and the black box list are the same as without the LEF: the command takes a memory as its LEF pins only where it is placed at the level that it judges. The change was not kept.

The markers are the vertical edges of M4 rectangles 0.216 um wide and 0.096 um high. Mapped into a partition copy (for example (360.20, 14.808) to (360.20, 14.904) in ``u_partition_1``, mirrored about the y axis, is (36.784, 13.728) to (36.784, 13.824) in the partition), each lies on a register file's M4 supply bar, here the VDD bar of ``u_ray_store.g_ram[3]``, 5.888 by 0.096 um. They are the M4 pads of the vias by which the register file grid's 0.216 um M5 straps reach the files' supply bars. In the partition's own DRC the pad merges with the bar, which the command takes from the file's LEF; in the top's GDS the register file is an empty cell, the pad stands alone, and a height of 0.096 um is four times M4's minimum width, which M4.W.3 forbids.

``make check-pin-markers`` (``scripts/dump_macro_pins.tcl`` and ``scripts/check_pin_markers.py``) was written for this and run on the same report, with the register files' M4 pin boxes from the routed partition and the four copies' placements from the routed top:

.. code-block:: text

   M4.W.3: 862 of 862 markers on memory M4 pins inside a block copy
   pins: VDD 440, VSS 422
   pin marker check: PASS (1 failing rules)

Its hand-made fault case (``tests/cases/pin_markers``, one marker in the strip between two copies) fails as it must. The check stands in for sign-off's DRC at these markers only; the pending row ``jodhpur_rtu:drc`` keeps the item open with a reason that starts with ``tool:``.
