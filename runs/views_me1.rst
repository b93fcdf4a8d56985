The grant hold's hand-off views against the grade's
===================================================

A chip that took the 900 MHz grade at release 1.1 is meant to take the grant
hold's database of release 1.2 in its place. Until now the new views had only
been read back (``make me1-views``), so here we compared them file by file with
the grade's. The grade's views were written from its final DEF 6293f74a
(``build/flow_900/views``) and the grant hold's from DEF 21c57c5e
(``build/flow_900/me1/views``). Both sets were taken as they stand in the
build folder and were not rebuilt. The run is ``views_me1``,
``make me1-views-diff GRADE=900`` at commit 1bbaa20 with flow/views_diff.py
and its make targets added to the working tree. It took 25 s on one core.

What is compared
----------------

flow/views_diff.py reads both folders in full and fails with exit 2 on a
missing, empty or unparsed file. Every difference that is not allowed below
gives a ``FAIL`` line and exit 1.

.. list-table::
   :header-rows: 1

   * - View
     - Compared
   * - ``rce.lef``
     - header, macro size, class and origin, every pin's direction, use and
       shapes per layer, obstructions per layer
   * - ``rce_MODE_CORNER.lib``, six files
     - units and library attributes, bus types, every pin's direction,
       capacitances and limits, every timing arc (related pin, timing type,
       sense, ``sdf_cond``) and the values of each of its tables
   * - ``pt_pin_order.txt``
     - every bit's input pin, output pin, layer and height
   * - ``func.sdc``, ``shift.sdc``
     - every line, comments included

Pin attributes and the constraints must match exactly. A table value counts
as unchanged when it moved by at most 0.01 ps. The models print times to
0.01 ps, so a value that lands on the other side of a rounding step does not
count, but any larger change does. We chose no wider band, because the
smallest slack that a chip has at these ports is not known here. The model
writer picks its slew breakpoints from the slews that it sees, so a table
whose breakpoints moved is read at both sets of breakpoints by linear
interpolation, as the timer reads it. This is the only allowance. No SDC line
was ignored, because both SDCs are kept by hand and copied, and they hold no
generated date or path. Comments in the LEF and Liberty files were not
compared. They hold the writer's version line and one note, and these are the
same in both sets.

Results
-------

The abstract, the pin order and both SDCs are the same. All 1,521 pins
with their 1,870 shapes, the 15 obstruction layers and the size of 237.33 by
158.22 um match, and so do the 576 pin order lines and every line of the two
SDCs (a byte compare with ``cmp`` agrees). The six timing models have the
same pins, capacitances and arcs, 2,912 arcs with 8,780 tables in each file.
Only table values changed:

.. code-block:: text

   func_ss: largest change of rising_edge cell_fall is +0.94 ps, pin hdr_ready rising_edge from core_clk
   func_ss: largest change of hold_rising fall_constraint is +0.11 ps, pin hdr_data[10] hold_rising from core_clk
   func_tt: largest change of setup_rising rise_constraint is +0.44 ps, pin hdr_valid setup_rising from core_clk
   FAIL func_ss: pin ack_valid rising_edge from core_clk: cell_fall changed by +0.64 ps at [0][0], 611.68 to 612.32
   RESULT views_diff FAIL differences: 252 in func_ff, 430 in func_ss, 371 in func_tt, 252 in shift_ff,
   430 in shift_ss, 371 in shift_tt (10 files, allowed: 6 (func_ff, shift_ff))

.. list-table:: Tables of 8,780 per model that changed, grant hold against grade (run views_me1)
   :header-rows: 1

   * - Corner
     - Above 0.01 ps
     - Above 0.1 ps
     - Above 0.5 ps
     - Largest
   * - SS
     - 430
     - 123
     - 5
     - +0.94 ps, ``hdr_ready`` clock to output
   * - TT
     - 371
     - 7
     - 2
     - +0.82 ps, ``hdr_ready`` clock to output
   * - FF
     - 252
     - 10
     - 2
     - +0.74 ps, ``hdr_ready`` clock to output

The ``func`` and ``shift`` models give the same counts at every corner. The
counts above 0.1 and 0.5 ps come from two more runs of the script with
``--tolerance-ps`` set to those values. Three tables of each FF model have
moved breakpoints, and they fall under the allowance.

Cause
-----

We traced ``hdr_ready``, ``ack_valid`` and ``gnt_valid`` back through the
grade's netlist. Each is gated by ``net7597``, the buffered output of the core
reset synchronizer (``u_core_reset_sync.q``), which holds the link outputs low
in reset. The patch hangs one more input on that net, the NOR2 ``spare_1_2``
of group 1 that feeds the scheduler's copy of the hold bit. The largest
changes are on the clock-to-output arcs of these three outputs:
``hdr_ready`` (+0.94 ps at SS), ``ack_valid`` (+0.64 ps) and ``gnt_valid``
(+0.44 ps). The header inputs'
setup and hold values moved by about 0.1 ps, so their capture clock arrives
about 0.1 ps later. A scratch comparison of the two SS SPEF files, which is
not kept, found 3,525 nets whose extracted capacitance changed. Of these, 8
changed by more than 1 fF (the patch's own nets and those that it loads), 94
by more than 0.1 fF, and 98 were clock nets with at most 0.44 fF. The new
wires therefore reach their neighbours through coupling, clock nets near the
intake included. We did not time the paths in both databases, so we have not
measured how the 0.94 ps splits between the added load and the coupling.

Can a chip take the views with no change
----------------------------------------

The floorplan and constraint side takes no change at all. The abstract, pin
shapes, pin order and SDCs are the grade's, so placement, pin access, routing
over the block and the chip's constraints stay as they are. The timing models
are not the grade's. A chip must read the six new Liberty files in place of
the old ones (the names are the same) and run its timing again. The ports
that moved are the header link and the ``valid`` and ``ready`` outputs, by
at most +0.94 ps of clock to output and +0.11 ps of hold requirement. A chip
path at those ports with less slack than that would need a fix. The grant
hold's own sign-off (run ``release_3``) still meets every port budget of
*Integration notes*, section Clocks and port budgets, so a chip that was
closed against those budgets keeps them.

Release run's views
-------------------

The comparison was run again on the views of run ``release_4`` (make
signoff at 5847422, fresh clone, its own build folder), with ``make
me1-views-diff GRADE=900`` in that clone on 25 December (30 s on one core).
It printed the same result line, with the same counts in each model:

.. code-block:: text

   lef: 1521 pins with 1870 shapes and 15 obstructions on 15 layers compared, SIZE 237.33 BY 158.22
   RESULT views_diff FAIL differences: 252 in func_ff, 430 in func_ss, 371 in func_tt, 252 in shift_ff,
   430 in shift_ss, 371 in shift_tt (10 files, allowed: 6 (func_ff, shift_ff))

Each of the grant hold's view files of release_4 has the MD5 of the file of
the same name compared above, so the release's views are those described
here.

Not checked
-----------

- The SPEF, netlist and GDS views were not compared by the script. They
  differ by construction in the 22 nets of the patch.
- The views of release 1.0 and of its kit-update ECO were not compared.
- The read-back in ``make me1-views`` was not run again.

``make test-check-views-diff GRADE=900`` builds three bad copies of the
grade's views with tests/cases/views_diff_bad/views.py: one with a pin shape
of ``pt_in_data[5]`` moved one M6 track and a setup value of ``hdr_valid``
raised by 5 ps, one with ``rce_func_tt.lib`` cut short, and one without
``shift.sdc``. The script failed all three, with exit 1, 2 and 2, and printed
every line of the case's expected.txt.
