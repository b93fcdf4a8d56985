The grade's bank 7 state SRAM clock
===================================

Each SRAM clock pin gets a buffer of its own, whose input is a ``core_clk``
tree net within 60 um of the pin (``CTS_MACRO_REACH``), measured from the
net's driver (runs/clock_tree.rst). In the grade's first build
(``grade_try0``) no such net lay within reach of bank 7's state SRAM, and the
clock tree stage now falls back on the nearest nets beyond the reach and logs
a line when it does (runs/grade_900.rst). Here we measured the clock of that
macro on the grade's final database as released.

The grade was rebuilt from a clean ``build/`` at commit d33476c, whose flow is
release 1.1's, and its final DEF came out as released (md5 6293f74a). Its
``build/flow_900/cts/cts.log`` has no ``sram clock:`` line, so the fallback
did not act in the released database. The macro is still the one nearest to
losing its tap. The measurements below are run ``sram_clock_900``, scratch
scripts on that database with four threads, which are not kept.

Cause
-----

``u_sender_state.g_bank[7].u_sram.u_macro`` is the south-east macro of the
band, at (206.248, 2.208) um, R0. Its clock pin is at the macro's north-west
corner, (206.26, 43.88) um, facing the corridor, which holds no rows. What lies
within 60 um of the pin on the final database:

- 312 ``core_clk`` registers, all behind clock gates. The lower part of
  channel 3 holds only the write buffer entries of banks 3 and 7.
- 426 ``dp_clk`` registers of the pass-through's second stage in the east
  strip, which are no candidates.
- 9 clock gates. Their input nets are candidates, but the tree builder puts a
  leaf buffer at the centre of its sinks, and the drivers of these nets stand
  57 to 83 um from the pin, north of the band or in the lower part of channel 2.

The nearest ungated ``core_clk`` register is 82.5 um from the pin (65.8 um in
release 1.0, where the grant scheduler's ``read_word_q`` registers sat in the
lower part of channel 2). The reach is measured from each net's driver, so a
leaf net whose wire already runs into channel 3 does not count. For example,
``clknet_leaf_9_core_clk`` ends at the clock gate of bank 7's second write
buffer entry, at (189.3, 39.8) um, about 21 um from the pin, while its driver
stands at (177.6, 97.9) um.

.. list-table:: Tree nets within 60 um of the pin after the clock tree stage
   :header-rows: 1

   * - Database
     - Nets in reach
     - Nearest driver
     - Other 15 SRAMs, nets in reach
     - Other 15 SRAMs, nearest driver
   * - release 1.0
     - 4
     - 29.5 um
     - 1 to 66
     - 1.9 to 57.9 um
   * - grade
     - 4
     - 54.7 um
     - 7 to 105
     - 2.9 to 38.4 um
   * - ``grade_try0`` (from runs/grade_900.rst)
     - 0
     - 60.8 um
     -
     -

Result
------

The buffer ``sram_clock_buffer_716855`` (BUFx12f) stands 2.2 um west of the
pin and takes its input from ``clknet_leaf_135_core_clk``, whose driver is at
(196.5, 93.0) um, 58.9 um from the pin. The same leaf net clocks six clock
gates of the pending set and the buffer of bank 2's state SRAM. Along the
routed wires the macro's clock runs 56.3 um from that driver to the buffer and
about 1.3 um on to the pin, 57.6 um in all. Two other macros have longer taps
(bank 4's state SRAM 59.4 um, bank 5's tracker 59.1 um), and the shortest is
12.3 um.

Timing is the flow's own: the final database extracted with the grade's rules,
as the final stage extracts it, in the functional mode. Arrival is the midpoint
of the early and late arrival at the clock pin.

.. list-table:: Clock arrival and slack of bank 7's state SRAM
   :header-rows: 1

   * - Figure
     - Bank 7 state SRAM
     - Other 15 SRAMs
     - 11,092 ``core_clk`` registers
   * - Arrival at SS
     - 393.8 ps
     - 389.8 to 419.8 ps
     - 380.3 to 446.1 ps, mean 397.7
   * - Arrival at FF
     - 214.3 ps
     - 207.4 to 224.3 ps
     - 203.7 to 235.4 ps, mean 213.5
   * - Setup into the macro, SS
     - +137.3 ps
     - worst +132.1 ps (bank 0 state)
     -
   * - Setup out of the macro, SS
     - +419.5 ps
     - worst +343.8 ps (bank 4 tracker)
     -
   * - Hold into the macro, SS and FF
     - +110.7 ps, +29.3 ps
     - worst +92.5 ps (bank 5 state), +25.6 ps (bank 6 state)
     -
   * - Hold out of the macro, SS and FF
     - +288.9 ps, +248.0 ps
     - worst +247.7 ps, +211.8 ps (bank 2 state)
     -

From the capture clock path of the worst setup path into the macro, at SS:

.. code-block:: text

      8   40.5   62.2   48.6 1414.2 ^ clkbuf_leaf_135_core_clk/Y (BUFx12f_ASAP7_75t_R)
      1   25.1   40.7   56.4 1470.7 ^ sram_clock_buffer_716855/Y (BUFx12f_ASAP7_75t_R)
                 30.7    1.8 1472.4 ^ u_sender_state.g_bank[7].u_sram.u_macro/clk (fakeram_256x64)
   ...
                             137.3   slack (MET)

The tap is acceptable. The macro's clock arrives 3.9 ps before the register
mean at SS and 0.8 ps after it at FF, inside the spread of the other SRAMs,
and none of its slacks is the worst of the 16 macros. Its leaf net carries
40.5 fF and has 62.2 ps of slew at its driver, against a limit of 320 ps.

Fix for a later build
---------------------

The tap stays in the grade's database, whose next change is in the metal
layers and may move nothing. For a rebuild, the clock tree stage should measure the reach from the
nearest pin of each tree net, sinks included, instead of from its driver.
A clock gate in a channel then brings its input net into reach of the macros
beside it, and the fallback becomes a guard that should never act. The
candidates are still ranked by arrival, so taps would change only where a net
with a better arrival comes into reach. This would likely change release 1.0's
taps too, so release 1.0 would no longer rebuild byte for byte.

Not run
-------

Sign-off's timing of these paths (release_2 signed off the database as a
whole), the typical corner, and shift mode. ``grade_try0``'s database is not
kept, so its 60.8 um case was not measured again. The reach from the nearest
pin was not tried.
