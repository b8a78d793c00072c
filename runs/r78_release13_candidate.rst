R78: First release candidate, top utilization over its band
===========================================================

The RTL of commit a66cf4e (the clock gates, the tag isolation and the
request address gate without its inner test) was built in a folder of its
own on the flow of 2fd94ed, with the bank of R76, and checked. The power
targets were met at both levels, and every own check that ran passed but
one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R71)
     - R78
     - Target
   * - rsp_bank load window, worst of four (``make idle-ratio``)
     - 31.768 mW
     - 8.763 mW
     - at most 28.59 mW
   * - rsp_bank idle ratio
     - 3.43%
     - 8.99%
     - at most 15%
   * - rsp_top load, idle, ratio
     - 21.385 mW, 3.188 mW, 14.91%
     - 17.926 mW, 2.370 mW, 13.22%
     - 19.25 mW, 2.55 mW, 13.5%
   * - rsp_bank sign-off (``--record``)
     - SIGNOFF PASS, +0.694 / +0.050 ns, 18.7156 mW
     - SIGNOFF PASS, +0.513 / +0.053 ns, 10.853 mW
     - setup at least +0.10 ns, power at most 18.7156 mW
   * - utilization after global placement (``make utilization``)
     - 51.9%, 54.4%
     - 51.9%, 54.5%
     - 52% and 54%, within 0.5 points
   * - hold buffers (``make hold-buffers``)
     - 1.34%, 1.10%
     - 1.47%, 0.65%
     - at most 10%
   * - scan shift, four-state
     - pass
     - pass
     - pass

The top's utilization failed. Where the channel sets the width, the outline
rounded the height down to a row, and one row of that width moves the
utilization by half a point. The outline estimated 54.3%, and the placed
netlist read 0.2 points more, as in R71 (54.2% estimated, 54.4% measured).
The outline now rounds the height up to a row in that case (commit
659efad). The top's sign-off was stopped when that change made its layout
obsolete. The bank's sign-off stands for the release, since its layout does
not change again, and its figures were recorded in runs/signoff.csv.
