ECOs of earlier releases
========================

These are the scripts and patches of the two ECOs by which releases 1.2 and 2.1 were built. The layouts on main are full-layer layouts of their own RTL and need neither, so neither the build nor CI reads this folder. Each runs from the root of a checkout of its release commit, where it lay in ``eco/``, by that commit's ``make signoff``.

.. list-table::
   :header-rows: 1

   * - folder
     - release
     - change
     - runs at commit
   * - ``release-1.2``
     - 1.2
     - functional ECO on release 1.1's routed database: the DOWNGRADED counter from spare cells
     - 0d42c74
   * - ``release-2.1``
     - 2.1
     - metal-only ECO on release 2.0's routed database: a write to a counter clears it
     - 2fe9943
