Workload at 10 and 14 banks
===========================

``make bank-sweep`` builds the testbench against copies of the top with
``NUM_BANKS`` 10 and 14 and runs the workload on each (RTL of commit
99360aa, the bench of commit bbb4068).

=========  =============  ==============  ============
banks      frame_cycles   ingress_stalls  bench
=========  =============  ==============  ============
10         326            0               pass
12         320            0               pass
14         326            0               pass
=========  =============  ==============  ============

The ingress takes one beat a cycle at every bank count, and the bank latency
bench gives six cycles for every bank at 10, 12 and 14. frame_cycles stays
over its limit of 262 at every count for the reasons given in doc/plan.rst
(Throughput): six header dwords on every short last frame and the wait for
the last ACK before each close. The count of banks moves it by under 2%, so
staging depth is not what limits it.
