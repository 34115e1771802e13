Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Trial placement, 431 x 123 um outline
     - RTL ``19b187c``, flow before ``956e42d``
     - placement
     - +2.8
     - 0
     - -6.6 (FF, before the tree)
     - 0 (trial global route)
     - not run
     - 22,255
   * - Trial placement, 383 x 110 um outline (`record <trial_placement.rst>`_)
     - ``c945b1a``
     - placement
     - +36.9
     - 0
     - not repaired
     - not run
     - not run
     - 22,929
   * - Stock clock tree (`record <trial_stock_cts.rst>`_)
     - ``c945b1a``
     - clock tree, stopped in hold repair
     - not reached
     - not reached
     - -479.7 after 5,327 buffers
     - not run
     - not run
     - 
   * - Project clock tree stage, first trial (`record <clock_tree_trial.rst>`_)
     - ``a1662fa``
     - clock tree
     - -115.6
     - not recorded
     - +5.0 after 2,913 buffers
     - not run
     - not run
     - 23,202

Area is standard cells and macros as placed. WNS is setup in ``func`` at SS with ideal clocks, scan flops, clock gates, 5% derates and 27 ps uncertainty.
