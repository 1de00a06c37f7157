=======================================
top-place-5: top setup at placement
=======================================

The top was placed with the eight lanes as hard macros. Run top-place-5
used lane views written from the placed lane, before its clock tree:

::

   wns -1124.8 ps, violating endpoints: 44
   (top) -> u_lane_0    5 endpoints  worst -1124.8  e.g. rx_frame_0 -> u_lane_0/rx_frame
   u_link_out -> (top)  4 endpoints  worst   -84.0  e.g. ...u_serializer.tx_data[2] -> tx_data[2]

The lane's link inputs carried 1.26 ns of rx_fclk latency from the
unbuffered clock net of the placed lane. The views are now written from the
lane after its clock tree, one OpenROAD session per corner. With those views
(run top-place-5b):

::

   wns -252.4 ps, tns -2448 ps, violating endpoints: 23
   u_lane_0 -> u_release   19 endpoints  worst -252.4  e.g. u_lane_0/eb_error -> u_release.holdoff[0]
   u_link_out -> (top)      4 endpoints  worst  -84.0  e.g. ...u_serializer.tx_data[2] -> tx_data[2]

The worst path ORs the eight lanes' eb_error flags over about 200 um of
wire and then passes ten levels of logic into the release unit's state. The
release unit now registers every lane status signal once before using it,
which adds one cycle to the first release and so to the latency. The
tx_data outputs are placed by the flow beside the east pins (open in this
run).

.. figure:: figures/top-place-5.png

   Run top-place-5, top cells coloured by unit.

============== ========= ========== ==================
Run            WNS (ps)  TNS (ps)   Failing endpoints
============== ========= ========== ==================
top-place-5    -1,124.8  -45,185    44
top-place-5b   -252.4    -2,448     23
============== ========= ========== ==================
