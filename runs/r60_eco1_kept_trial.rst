R60: ECO 1 behind release 1.0's next states (trial, failed)
===========================================================

R60 is the third attempt at the utilization miss. The RTL patch
``eco/trials/eco1-rtl-kept.patch`` writes the same function so that the
released logic stays whole and the floor is added behind it:
``threshold_released`` and ``read_data_released`` hold release 1.0's next
states of ``threshold`` and ``access_read_data`` as kept nets, the floor
raises the threshold with a compare and select behind them (bits 17:12 pass
unchanged, since a raised value is below 4,096), and FLOOR's read-back is
ORed into bits 15:8, which read 0 in 1.0. The cones then reuse the routed
nets that equal those kept nets. Made in the working build with
``make eco1-final ECO1_DIR=build/eco1-kept ECO1_REUSE=1
ECO1_RTL_PATCH=eco/trials/eco1-rtl-kept.patch`` (the stage of commit
3a7ac1d).

Register names of this netlist carry other kind tags (``$_DFF_P_`` for
``$_DFFE_PP_``, as the form of the RTL changed), so cones.py pairs registers
without the tag and keeps the released names.

The stage's lines::

  cones: 34 nets of the changed cones are taken from the routed netlist
  cones: 17 nets of the changed cones repeat an earlier one and are not copied
  copied cells 123                  (R57: 288)
  eco: 0 cells swept                (R57: 125)
  worst slack max -0.796            (global routes, after the repair of the changed nets)
  worst slack max -0.848            (routed, extracted)
  The worst path runs from u_search.u_peak_edge.product_low[4] to u_search.u_peak_edge.threshold[4]

and the utilization check::

  utilization: rsp_top  the ECO adds 2881.3 um2 of cells to the routed layout
  CHECK utilization FAIL rsp_top 54.6% against 54%

Why it failed: the 8-bit compare of the floor now follows the adder and the
clamp instead of being merged into the adder's carry network, which added
about 1 ns to that path; the repairs, held to the
changed nets, left 0.85 ns of setup missed, and their buffers made the ECO
larger than R57's again. The copied logic itself was 123 cells against 288,
and none was swept, since the released cones stay in use.

What all three attempts show (R57, R59, R60): the room left to 54.5% is
1,777 um2, and the 16 scan flops that the function needs (8 for FLOOR, 8
that sample it at the window's first tap) take 1,016 um2 of it. The muxes of
those flops, the read-back and a compare and select of 8 bits then need
about 900 um2 or more as synthesized, and the forms that are smaller miss
setup. The release keeps R57's copy, which meets timing, and the miss stays
in signoff/pending.
