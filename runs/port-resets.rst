Port reset synchronizers
========================

The readies on the west edge and ``tx_tvalid`` on the east edge were gated by the core reset synchronizer, so that they fall in the cycle ``core_rst_n`` does. That synchronizer also drives the six unit reset copies and the configuration unit, and the placer puts it in the middle of the die. Its last stage then reached ``atomic_ready`` too late in trial 8's sign-off run (signoff-t8, functional mode, SS):

::

   slack  max  output setup  1  -0.179158  atomic_ready  u_core_reset.stages[1]$_DFF_PN0_/QN

The same path was the worst output of trial 6 after placement (-71.80 ps, runs/trial-6.rst). The ready takes the atomic stream's 500 ps budget, and a wire from the middle of the die to the west edge does not fit in what is left.

Fix
---

Two more ``rrp_reset_sync`` instances take ``core_rst_n``: ``u_west_reset`` gates ``req_ready``, ``atomic_ready`` and ``rresp_tready``, and ``u_east_reset`` gates ``tx_tvalid``. Each has no other load, so the placer puts it by its pins. All three synchronizers assert at once, so the ports still close in the cycle ``core_rst_n`` falls.

On release, a port synchronizer may leave reset one cycle before the core synchronizer when ``core_rst_n`` rises close to a clock edge. That cannot open a port early. Each ready also needs ``port_open``, an ingress register that the ingress reset copy clears, and ``tx_tvalid`` also needs the framer's ``tx_valid``, which the framer's copy clears. Both copies release a cycle after the core synchronizer.

The synchronizer's flops carry the keep attribute, so that synthesis does not merge the three synchronizers of one pin, as it would merge the unit copies without theirs.

Checks run
----------

The bench passed 12 of 12 runs on the changed RTL (make -f tb/bench.mk bench), with the same figures as before: 13 cycles of idle ACK latency, 512.00 Gb/s, and a read-response delay spread of 45 cycles. Its reset run asserts ``core_rst_n`` in mid-traffic and checks that every port closes in that cycle. ``make eco-src`` still applies the ECO's patches to the changed RTL. No layout of the change exists yet, so the output slack is not measured.
