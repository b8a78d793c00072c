R72: Release 1.2 under the release bars
=======================================

``signoff run signoff/rsp_bank.toml --release`` and then
``signoff run signoff/rsp_top.toml --release`` on R71's build of commit
09fac9f (clean clone, empty HOME), one after the other.

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

Both reports give ``"release": true`` with nothing not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - rsp_bank
     - rsp_top
   * - setup, hold slack
     - +0.694, +0.050 ns
     - +0.337, +0.075 ns
   * - coverage, lines and branches
     - 97.5%, 97.2%
     - 97.8%, 97.1%
   * - mutants, all and control
     - 86.7%, 85%
     - 90%, 85%

The figures equal R70's record and R71's run.
