Per-bank read path at SS
========================

``make bank-report`` times the read path of every bank on the routed and
extracted layout at SS (0.63 V, 100 C, 5% OCV, 27 ps uncertainty), from the
issue register through each pipeline register to the frame builder's input
register. Each column is the setup slack of one hop of one clock (889 ps).
The two SRAM columns (into the macro's address and data pins, and from its
read data to the bank output register) rest on the macro's typical-only
timing view, which sign-off derates by 10% at every corner, so they are
estimates. The table below comes from the ``make signoff`` run of commit
8354237 in a clean checkout (run signoff-final).

::

  bank   issue>in   in>SRAM  SRAM>out  out>xbar  xbar>sel    sel>fb  cycles     worst
  -----------------------------------------------------------------------------------
  0         622.4     565.9     618.9     644.4     180.0     545.8       6     180.0
  1         679.9     535.6     650.4     627.2     274.7     545.8       6     274.7
  2         652.6     586.8     626.4     674.8     274.8     545.8       6     274.8
  3         655.8     608.4     619.5     636.3     272.0     545.8       6     272.0
  4         626.4     568.2     615.9     678.0     194.3     545.8       6     194.3
  5         615.7     609.0     561.2     652.7     255.6     545.8       6     255.6
  6         639.8     545.1     614.6     666.4     231.3     545.8       6     231.3
  7         641.1     569.2     607.6     626.8     214.1     545.8       6     214.1
  8         636.7     523.2     605.9     705.1     285.6     545.8       6     285.6
  9         620.7     500.3     606.3     663.6     260.6     545.8       6     260.6
  10        647.9     582.6     595.8     645.5     233.2     545.8       6     233.2
  11        626.4     540.4     571.0     697.5     274.0     545.8       6     274.0

  Worst stage of any bank: 180.0 ps

Every bank takes six register hops, the same count for all twelve, and the
worst hop of any bank keeps 180 ps. The crossbar select hop is the tightest
for every bank, as in run route-e (217 ps there), because the N:1 select
sits in it. Bank 0, the northmost bank of the west column, is the farthest
from the select.

The bank-latency testbench of the same run gave six cycles from issue
register to builder input register for every bank at 10, 12 and 14 banks
(3,600 reads each, no error).
