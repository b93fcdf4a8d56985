Third whole sign-off run
========================

Run ``signoff_3``: ``signoff run signoff/rce.toml -j 8`` on the layout of
commit 4fab2de with the GDS that commit 9889a6f writes (the SRAM drawn as a
black box), the sign-off configuration and bench of 5e0ae69, and the record
of ``signoff_2`` in ``runs/signoff.csv``. Nothing else ran on the machine.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 956 s
   PASS  ir           2 of 2 items passed, 1101 s
   PASS  slack        36 of 36 items passed, 796 s
   PASS  clocks       16 of 16 items passed, 2469 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=10603 power_mw=54.296 setup_slack_ns=0.020361
            hold_slack_ns=0.01484 timed_endpoints=53358 exceptions=6

Setup is +20.4 ps at SS (``dp_rst_n`` into its synchronizer) and hold
+14.8 ps at FF in both modes; the static drop is 0.96% on VDD and 2.41% on
VSS against 2.5%. The figures equal those of ``signoff_2``, since only the
GDS changed. DRC sampled 77 of the die's 384 windows, as in every run.

The VSS margin is 0.09 percentage points, and paths through the SRAM and the
drop rest on its typical-only view, so both are estimates.
