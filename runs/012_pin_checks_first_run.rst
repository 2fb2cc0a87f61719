012 Pin checks at their promised figures, first run
===================================================

The constraints were brought to the pin figures that the documents promise:
``scan_en`` timed in ``capture`` with its 20 ns input delay, the SPI pin paths
bounded so that ``spi_miso`` is valid 40 ns after a falling edge of SCLK, and
the output bus held to 6 ns of hold at the board. Run 012 was the first
``make signoff`` with them. It failed sign-off on two macro pins and showed
two faults of the flow, and it was stopped during DRC.

First attempt
-------------

The first attempt (commit 6698681) was stopped at the tree stage. A timing
session on its placed database showed the select-to-driver path of
``spi_miso`` ending at the bond pad as well as at the port::

  IO_BOND_u_pad_spi_miso/pad (bondpad_70x70)    4.00    5.94   -1.94 (VIOLATED)

The bound from ``spi_cs_n`` to ``spi_miso`` was written ``-to`` the port, so
the bond pad endpoint took the 4 ns input bound. Naming that bound through the
pad's pin (474a6ae) gave it its one ``clk`` period at both endpoints.

Second attempt
--------------

``make signoff THREADS=8`` then ran from 474a6ae in a fresh clone. The flow
took 88 minutes with CI and a placement build running beside it. Sign-off
ran from 02:17 and was stopped after 80 minutes, in DRC, once the failure
below was known. Every check that had ended passed except one::

  FAIL  electrical   33 of 37 items passed, 2353 s
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_ex0.g_512.u_macro/B_ADDR[2] 0.6165 ns (at most 0.5952), u_core.u_ch0.u_macro/A_MEN 0.5995 ns (at most 0.5952)
  PASS  slack        78 of 78 items passed, 2356 s
  PASS  clocks       44 of 44 items passed, 2536 s
  PASS  sdc          44 of 44 items passed, 2536 s
  PASS  exceptions   3 of 3 items passed, 2535 s
  PASS  constrained  33 of 33 items passed, 2536 s

The new checks themselves passed. ``scan_en`` reached the scan flops of all
three trees with 13.88 ns of setup slack at the slow corner (arrival 25.30 ns
against 39.18 ns), and the port skew of ``clocks`` passed with it. Setup was
+0.805 ns at the slow corner and hold +0.076 ns at the fast corner.

Faults found
------------

- ``B_ADDR[2]`` of ``u_ex0`` was driven by a ``buf_4`` that the ECO stage's
  design repair put 454 um from the pin (0.25 pF of wire). The first pass
  buffers macro inputs over 85% of their slew limit before that repair, and
  the second pass did not look again. ``A_MEN`` of ``u_ch0`` sat behind a
  ``nor2_1``. The second pass now buffers macro inputs over 85% of the limit
  on its own extraction too.
- The ECO stage's hold repair put a chain of 48 ``buf_1`` on each of the
  eleven bus outputs, about 3 ns at the fast corner. The ECO's scenes share
  ``out_clk``'s latency, so the fast scenes took the slow corner's forwarded
  clock: the scene ``func_fast`` required the bus to arrive after 3.44 ns,
  as ``func_slow`` did, where one corner alone gives 0.69 ns. One corner at
  a time, the bus then held 10.1 ns at the fast corner against the 6 ns
  promised. The tree stage's repair, with both corners in one session, has
  the same blind spot. Both now leave the bus hold of ``func`` and ``bist``
  to sign-off.

The SRAM buffering of the second pass was first defined inside the first
pass's block, and run 013's first attempt stopped on it
(``invalid command name "buffer_sram_inputs"``). Run 013 is the run with
both fixes.
