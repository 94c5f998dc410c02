Power and IR drop with the corrected macro power
================================================

The specification's macro power now gives the banks 0.84 mW each above
their models' own power, and no longer lists the frame buffers and the
context macro, whose models already exceed their 3 mW and 2 mW. The
sign-off had refused the earlier zero entries, so power and IR drop could
not run in signoff-final.

Run power-final ran only these two checks of the sign-off, with the
corrected limits and no other change, on the routed layout of signoff-final
(commit 8354237):

::

    signoff run signoff/sdp.toml --only power,ir --out build/signoff/pi

Both passed. The only failed items were the two pending rows, which nothing
failed under any longer, and which are now removed:

::

    FAIL  power        3 of 4 items passed, 1660 s
            fail pending/*: nothing fails under the pending row sdp:power: remove the row
    FAIL  ir           2 of 3 items passed, 2157 s
            fail pending/*: nothing fails under the pending row sdp:ir: remove the row
    figures: power_mw=103.01

Results
-------

Power is taken on the workload run at TT, with 100% of 437,888 pins
annotated. Each macro's figure below is its Liberty power from
``power/instances.tsv``, plus the specification's 0.84 mW for a bank.

===========================  =====  ================  ========
macro                        count  power (mW)        required
===========================  =====  ================  ========
``fakeram_256x64`` (bank)    12     4.00 to 4.06      4
``fakeram7_128x64`` (frame)  8      3.17 to 3.20      3
``fakeregfile_64x64``        1      6.19              2
===========================  =====  ================  ========

===================  ===================================  =====
figure               power-final                          limit
===================  ===================================  =====
total power, TT      103.0 mW
macro power          80.0 mW
standard cells       23.0 mW
drop on VDD          0.80% (5.6 mV, at a clock buffer)    3%
drop on VSS          0.84% (5.9 mV, at a tap cell)        3%
===================  ===================================  =====

The drop equals that of the stand-in run ir-final, which left the two zero
entries out of a scratch copy of the limits and so counted the same power.
A second run of the same two checks with ``--record`` (run power-record,
same layout and limits) read the same figures and added ``power_mw`` (103.008)
to ``runs/signoff.csv``. The drop is not one of the recorded figures. Its
pending rows were still in place in that run, so both checks again failed
only on the items that ask for the rows to be removed.
