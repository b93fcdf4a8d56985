First synthesis of the RTL
==========================

The RTL at commit 94ec6bf was synthesized with ``make synth`` at the slow
corner, under the functional constraints, with RVT, LVT and SLVT cells, flops
and clock gates in RVT only, registers kept as written and instantiated clock
gates kept. The package sets ``ACTIVE_DEPTH_DEFAULT`` to 32.

Synthesis reports 51,770 cells with the macros and 12,210 registers, and meets
its own estimate of the layout with 7 ps to spare on dp_clk. ``flow/cell_mix.py``
counts the netlist by the cells' LEF sizes (``build/flow/synth/cell_mix.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 51,754
   * - Cells without buffers and ties
     - 51,529
   * - Flops
     - 12,210
   * - Clock gates
     - 336
   * - Macros
     - 16
   * - Standard cell area
     - 7,743.0 um2
   * - Macro area
     - 11,235.8 um2
   * - RVT, LVT, SLVT
     - 86.3 %, 6.9 %, 6.8 %

Active-set depth
----------------

The same synthesis was run on copies of the RTL with other values of
``ACTIVE_DEPTH_DEFAULT``. The count grows by about 640 cells an entry, so 32,
the smallest depth allowed, is the one nearest 50,000 cells.

.. list-table::
   :header-rows: 1

   * - Depth
     - Standard cells
     - Flops
     - Cell area (um2)
     - SLVT
   * - 32
     - 51,754
     - 12,210
     - 7,743.0
     - 6.8 %
   * - 48
     - 62,587
     - 14,194
     - 9,299.1
     - 8.1 %
   * - 56
     - 67,660
     - 15,186
     - 10,030.7
     - 8.2 %
   * - 64
     - 72,043
     - 16,178
     - 10,716.1
     - 7.1 %
   * - 96
     - 92,735
     - 20,146
     - 13,756.4
     - 11.3 %

Cells of the late kit update
----------------------------

``make kit-update`` runs ``flow/kit_update.py``, which reads the kit's CDL
netlists of the three flavours and the SLVT Liberty files. It finds 45 cells
with a series stack of four or more transistors (AND4, AND5, NAND4, NAND5,
NOR4, NOR5, OR4, OR5 and HB4xp67 in each flavour) and 33 SLVT sequential cells.
The netlist holds 2,255 of these instances, 4.36 % of its standard cells. None
is an SLVT sequential cell, since flops and clock gates are RVT only.

From ``build/flow/synth/kit_update.txt``:

.. code-block:: text

   banned_instances 2255
   banned_pct 4.36
   instance AND4x1_ASAP7_75t_R 877 stack 4
   instance AND5x1_ASAP7_75t_R 428 stack 5
   instance OR5x1_ASAP7_75t_R 170 stack 5
   instance AND4x1_ASAP7_75t_SL 166 stack 4
   instance AND4x1_ASAP7_75t_L 164 stack 4
   instance OR4x1_ASAP7_75t_R 139 stack 4

The update's 8 % of wire capacitance is not derived yet.
