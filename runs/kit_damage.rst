Kit update: damage to the frozen database before the ECO
========================================================

The late kit update bans every cell with a series stack of four or more
transistors, in any threshold flavour, and every SLVT sequential cell, and it
raises wire capacitance by 8 % on every routing layer. ``make kit-update``
derives both from the installed kit (``flow/kit_update.py``), and
``make kit-damage`` times the frozen database under them before anything is
changed (``flow/kit_damage.tcl``). The figures below are from the release
database as ``make final`` builds it at commit 23db9bc in a fresh clone, which
is the same file, byte for byte, as the layout that ``signoff_3`` signed off.

Banned cells
------------

The stack height is read from the cells' CDL netlists: the longest run of
transistors of one type in series from its rail, through nodes that join
nothing but channels of that type. Sequential cells come from the SLVT
Liberty's ``ff``, ``ff_bank`` and ``latch`` groups and clock gates. The list
holds 87 masters in 22 families (``build/flow/kit_update/banned_families.txt``).

.. list-table::
   :header-rows: 1

   * - Families
     - Flavours
     - Why
   * - AND4, NAND4, NOR4, OR4, HB4
     - R, L, SL
     - a stack of four (NAND4xp25: four NMOS in series)
   * - AND5, NAND5, NOR5, OR5
     - R, L, SL
     - a stack of five
   * - DFFHQN, DFFLQN, DFFHQ, DFFLQ, DFFASRHQN, DHL, DLL, ICG, SDFH, SDFL,
       DFFHQNV2X, DFFHQNV4X, DFFHQNH2V2X
     - SL
     - SLVT sequential cell

The release database uses four of the families, and no banned sequential
cell, since synthesis and repair already keep flops and clock gates to RVT:

.. code-block:: text

   Banned instances: 2233 of 77439 standard cells (2.88%)
     AND4       1239  stack of 4 in AND4x1
     AND5        544  stack of 5 in AND5x1
     OR5         235  stack of 5 in OR5x1
     OR4         215  stack of 4 in OR4x1

The count takes every instance of the netlist, taps included, and leaves out
fill. The synthesized netlist holds 2,255 banned instances of 51,754 (4.36 %).

Raised capacitance
------------------

The flow's wire estimates (the platform's ``setRC.tcl``) and the extraction
rules that both the flow and sign-off use (``rcx_patterns.rules``) are copied
to ``build/flow/kit_update/rc/``. In the rules the coupling and fringe columns
of every OVER, UNDER, DIAGUNDER and OVER-UNDER row of M1 to M9 are scaled,
and in ``setRC.tcl`` the ``-capacitance`` of every routing layer and of the
signal and clock wire settings. The script reads both copies back against the
kit's files:

.. code-block:: text

   rules capacitance fields 3766 zero 1062 ratio 1.080000 1.080000
   rules other fields 6220 zero 704 ratio 1.000000 1.000000
   layer_rc capacitance fields 9 zero 0 ratio 1.080000 1.080000
   layer_rc other fields 17 zero 0 ratio 1.000000 1.000000

Extracted with the copy, the total net capacitance of the release database
rose by a factor of 1.0800 (164.86 to 178.05 pF) and its resistance did not
change. Bad kit files under ``tests/cases/kit_update_bad/`` make each part
fail (``make test-kit-update``, in CI).

Damage
------

Worst slack in ps, at the kit's RC and at the raised one. No endpoint fails in
either run.

.. list-table::
   :header-rows: 1

   * - Scene
     - core_clk setup
     - dp_clk setup
     - reset max delay
     - core_clk hold
     - dp_clk hold
   * - func SS
     - 59.1 to 47.9
     - 142.9 to 116.8
     - 19.2 to 7.9
     - 50.5 to 50.0
     - 50.4 to 51.0
   * - func FF
     - 324.0 to 321.9
     - 229.7 to 228.4
     - 239.0 to 233.1
     - 15.2 to 15.2
     - 15.2 to 14.8
   * - shift SS
     - 6410.7 to 6393.1
     - 6701.7 to 6695.0
     -
     - 50.5 to 50.0
     - 50.4 to 51.0
   * - shift FF
     - 6673.3 to 6664.5
     - 6844.0 to 6840.8
     -
     - 15.2 to 15.2
     - 15.2 to 14.8

Slew violations rise from 0 to 3 at SS in both modes, the worst at
``rebuffer14103/A`` with 321.85 ps against 320. No load limit is broken.

Plan
----

Timing barely moves, so the ECO is mainly the 2,233 replacements. There is no
legal cell of four or five inputs for these functions, so each becomes a
three-input gate of the same name, kind, flavour and drive, fed by a two-input
(AND4, OR4) or three-input (AND5, OR5) gate of its kind that takes the inputs
with the most setup slack. Every replacement is narrower than the banned cell,
so it keeps its place. That changes 2,233 cells and adds 2,233, or 6.2 % of the
release database's 72,239 standard cells, against the 15 % allowed. The repair
of the three slew pins and of hold behind the new gates was expected to add a
few hundred cells at most.
