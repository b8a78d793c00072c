R77: Top idle power, tag isolation and request gate
===================================================

Two top-level changes follow R76's dump, on the same bank:

- the FIFO entries take ``entry_tag = write ? tag : 0``, since every entry's
  gate opens only on a write, so their data pins stand still between
  writes;
- the profile port's request address (10 flops on ``clk_fab``) sits behind a
  gate that opens when a request is taken.

Both were reviewed from the specification and the change alone before the
build (review rows DR-42 to DR-44). This build kept an inner ``if`` on the
request address that the review found unreachable; R78 drops it.

.. list-table::
   :header-rows: 1

   * - Figure (``make idle-ratio``)
     - Release 1.2 (R71)
     - R76
     - R77
     - Target
   * - rsp_top load window
     - 21.385 mW
     - 18.200 mW
     - 18.455 mW
     - at most 19.25 mW
   * - rsp_top idle window
     - 3.188 mW
     - 2.607 mW
     - 2.315 mW
     - at most 2.55 mW
   * - rsp_top idle ratio
     - 14.91%
     - 14.32%
     - 12.54%
     - at most 13.5%

All three top targets are met in the same run. The idle window lost
0.292 mW, more than the entries' data pins alone: the tag's buffer tree no
longer switches either, and the clock network, built again, reads 1.514 mW
against 1.673 mW. In the load window the clock network reads 4.919 mW
against 4.424 mW (the routed balance added 21 delay cells here against 2 in
R76), so the load rose by 0.255 mW, inside its cap.

Only ``make idle-ratio`` and ``make power-study POWER_STUDY_ARGS=--no-items``
ran on this build.
