Reset crossing through the test-mode bypass
===========================================

The whole sign-off of route-e failed the crossing search in ``func`` mode:
``rst_n`` reached the 22 reset-tree registers of ``u_rst`` as well as the
first stage of the synchroniser, although ``func.sdc`` held ``test_mode``
at 0.

::

  func  rst_n  asynchronous  u_rst.rst_bank[0]  clk  reset/rst_n
  func  rst_n  asynchronous  u_rst.rst_cfg      clk  reset/rst_n
  ...   (22 tree registers and u_rst.u_rst_sync.meta)

Cause
-----

The bypass was ``rst_n_mux = test_mode ? rst_n : rst_n_sync``. In the routed
netlist synthesis had built it as one OA222 with a consensus term::

  Y = (!test_mode | !rst_n) & (test_mode | sync') & (!rst_n | sync')

With ``test_mode`` at 0 the output equals ``sync'``, but the third term holds
``rst_n`` and no ``test_mode`` input, so a constant on ``test_mode`` does not
cut the structural path from ``rst_n`` through that term. The search follows
the case analysis as constants, so it found the path. The command applied
the case analysis as it says; the netlist had a path that no constant
blocks.

Fix
---

The reset is synchronous and every register of the tree sits on a scan
chain, so shift and capture load the tree through the chains and the bypass
served nothing. It was removed with the ``test_mode`` pin (commit 654ef88).
``rst_n`` now reaches only ``u_rst.u_rst_sync`` in every mode, and the
shift-mode ``other`` entry for ``rst_n`` went with it.

======================  ===========================  ============
run                     crossings, func              shift entry
======================  ===========================  ============
route-e (sign-off)      fail, 23 endpoints of rst_n  unmatched
integ1 (--only)         pass, 3 of 3 items           removed
======================  ===========================  ============

The search does not cover shift mode, which only shifts the chains. The
scan shift check through all eight chains covers that mode.
