rwc
===

rwc is the remote-memory window cache of one NIC, built in ASAP7 at 1.0 GHz. It
caches lines of a remote-memory window, keeps them coherent with four host
caching agents over four host-link channels, and reaches remote memory through
the NIC router. The interface is the specification that the RTL, the testbench
and the reference model are built to. The plan covers the design, its
floorplan and clocking, and the budgets behind them.

.. toctree::
   :maxdepth: 2

   interface
   plan
   protocol_model
   design_review
   integration
