=====================================
top-route-12: top global routing
=====================================

The top after run top-cts-12 routed globally with no overflow, after ten extra
iterations:

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2333344        145596            6.24%             0 /  0 /  0
   M3             2950072        484461           16.42%             0 /  0 /  0
   M4             2251069        123153            5.47%             0 /  0 /  0
   M5             2444165        348640           14.26%             0 /  0 /  0
   M6             2569298         81346            3.17%             0 /  0 /  0
   M7             3198135        131989            4.13%             0 /  0 /  0
   Total         15746083       1315185            8.35%             0 /  0 /  0

Repair at global route inserted 961 buffers for 583 slew faults and 156 hold
buffers, and left setup and hold faults it could not repair (RSZ-0062,
RSZ-0064). Those figures are read again on the routed database.

The first detailed route was killed by the kernel after 16 minutes, out of
memory, while the lane's router and a second lane route ran beside it:

::

   Command terminated by signal 9
   Elapsed time: 15:52.15[h:]min:sec. CPU time: user 3814.49 sys 168.93 (418%). Peak memory: 18507496KB.
   Out of memory: Killed process 28028 (openroad.bin) total-vm:19094184kB, anon-rss:18506620kB

The top's router needs about 18.5 GB, so it must not share the machine's
47 GB with two lane routes (12 to 14 GB each). It was started again alone on
the same global route. Whether it completed, and with how many violations, is
stated in the README and the pending list.
