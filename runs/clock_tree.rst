Clock trees and the SRAM clocks
===============================

``make cts`` builds the trees of core_clk and dp_clk on the detailed placement
from BUFx12 and BUFx12f in RVT, with a BUFx16f root, clusters of at most 30
sinks, a skew limit of 25 ps and clock wires priced on M5. The SRAM clock pins
are taken off core_clk before the tree is built and put back on it afterwards.
The runs below decided how they are put back. The last two rows are on the RTL
at commit 94ec6bf (``ACTIVE_DEPTH`` 32, 65,456 placed cells). The others are on
an earlier placed database from the work tree (86,699 cells), which served
while the RTL was being finished.

Cause
-----

The register tree reaches its sinks at 380 to 400 ps at SS, but the leaf nets
near the macros mostly sit behind clock gates, which must not gate the SRAM
clock. Hanging each SRAM on the nearest ungated net that drives registers or
clock gates put it on a net that feeds clock gates, which the tree reaches
about 150 ps early. The nearest ungated leaf that drives registers lay up to
90 um away, and its wire made the SRAM 190 ps late. Each SRAM pin also loads
its net with 25 fF, so a macro hung on an upper net of the tree moved every
register below that net: the first stage of the core reset synchronizer, a
register on a port path, moved to 39 ps off the mean.

Fix
---

Each SRAM clock pin now gets a buffer of its own beside the macro. The nets of
the tree within 60 um of the pin are ranked by their driver's arrival plus the
lag of that buffer and its wire, measured on the nearest net, and the ten best
are tried with three buffer sizes (BUFx4f, BUFx6f, BUFx12f). The choice that
brings the macro's own arrival nearest the register mean is kept, and the
choice is made twice over, since the buffers move each other's nets. Nets that
clock a register on a port path are passed over.

.. list-table:: SRAM clock arrival against the mean register arrival, SS
   :header-rows: 1

   * - Way of hanging the SRAM clock pins
     - Database
     - SRAM off the mean
     - Worst hold at SS
   * - nearest net that drives registers or clock gates
     - work tree
     - -240 to +105 ps
     - -130.6 ps
   * - nearest net that drives registers
     - work tree
     - up to +190 ps
     - -108.4 ps
   * - net with the arrival nearest the mean, no buffer
     - work tree
     - -44 to +88 ps
     - -114.6 ps
   * - own buffer, lag measured, six nets tried
     - work tree
     - -21 to +28 ps
     - -96.5 ps
   * - the same
     - 94ec6bf
     - -48 to +64 ps
     - -86.5 ps
   * - own buffer, ten nets within 60 um, three sizes
     - 94ec6bf
     - -40 to +14 ps
     - -81.7 ps

Hold here is before any repair. What remains of it is the input ports': their
budget of 0 ps outside counts from the mean arrival, and the 5 % derates open
about 35 ps between that edge and the late capture edge, so every input needs
hold buffers after the tree. The repair stage adds them.

Result
------

On 94ec6bf (``build/flow/cts/cts.log``, ``clock_arrivals.txt``):

.. code-block:: text

   core_clk  11,056 sinks, 1,147 buffers, depth 7 to 8, latency 381.1 - 403.5 ps, skew 22.4 ps
   dp_clk     1,154 sinks,    65 buffers, depth 7,      latency 324.3 - 329.4 ps, skew 5.1 ps
   ports_core_clk func_ss mean_ps 383.1 registers 278  worst_off_ps -8.1
   ports_core_clk func_ff mean_ps 210.6 registers 278  worst_off_ps +8.5
   ports_dp_clk   func_ss mean_ps 319.2 registers 1155 worst_off_ps +2.8
   ports_dp_clk   func_ff mean_ps 181.0 registers 1155 worst_off_ps +4.5

The registers on port paths are within 9 ps of their clock's mean at both
corners, and the two pass-through stages, 230 um apart at the two ends of the
band, within 5 ps of each other. The SRAM clocks are within -40 to +14 ps of
the mean at SS and -28 to +8 ps at FF. The tree builder reports that it keeps
56 ps back for legalizing and routing and that a limit of about 66 ps would
leave it room; the 25 ps limit stands, since the measured skew is 22.4 ps.

The router's estimates price the clock trunks by the layers on which they will
be routed (EST-0326), so the M5 setting of the wire values steers the tree
builder but not later estimates.

Not checked here: the arrivals after routing and extraction, which
``runs/routing.rst`` and sign-off give, and the typical corner.
