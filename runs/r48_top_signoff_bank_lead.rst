R48: the whole sign-off of R47, and the banks ahead of the top
==============================================================

R48 ran the whole sign-off of the top on R47's layout, with ``signoff run
signoff/rsp_top.toml -j 8 --record --out build/signoff-top``, and the
project's flat checks on its parasitics. The timing, electrical, clock, IR,
DRC, bench, coverage, mutant and goal checks passed::

  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed, 2476 s
  ERROR lvs          11 of 12 items passed
        error inside/rsp_bank: nothing shows that this macro is clean
  FAIL  levels       0 of 1 items passed
        fail rsp_bank: no run of its own has judged this GDS
  PASS  goals        2 of 2 items passed
  SIGNOFF FAIL rsp_top (not signed off): 28 passed; failed: lvs, levels

The two failures have one cause. The bank's make include is among the inputs
of its final stage, so changing it for the views wrote the bank's GDS again.
The layout is the same, but the file carries a new time stamp, and the
bank's sign-off of R35 had judged the old file. The bank's whole sign-off
runs again on the new file (run R50).

The flat skew check found the levels apart:

.. list-table::
   :header-rows: 1

   * - clk_core at slow (make clock-skew)
     - R44
     - R48
   * - Banks' registers
     - 2.708 to 2.988 ns
     - 2.557 to 2.810 ns
   * - Top's registers and SRAMs
     - 2.703 to 3.121 ns
     - 2.995 to 3.545 ns
   * - Skew over both levels, with clk_fab
     - 0.418 ns
     - 0.988 ns
   * - At fast
     - 0.243 ns
     - 0.366 ns

The tree balances the banks by the latency that their views give, which is
now what sign-off reads, and the top's own branches by the placement
estimate, which at slow reads them 0.5 to 0.9 ns short of sign-off's
extraction. R44's views understated the banks by about as much, and the two
errors cancelled. With the views right, the banks' registers ended 0.44 ns
before the top's earliest.

The same gap failed the flat timing: ``res_valid`` and ``res_data[16]``
missed setup at slow by 0.225 ns. The port budgets count from the mean
clock arrival, which the banks' 13,940 registers pull 0.4 ns earlier in the
flat design than over the top's registers alone, so the flat check gave the
outputs that much less time than the top's own sign-off did.

The fix delays each bank's ``clk_core`` pin behind the tree, with a
``sg13g2_buf_8`` at the pin and ``sg13g2_dlygate4sd2_1`` cells ahead of it
until the pin's late arrival has grown by 0.45 ns on the estimate (run R49).
A first try also delayed the search's root gate, but that gate carries the
profile writer, which is already late, and the run was stopped at the tree.
