Timing budgets
==============

The slice is timed in three parts: the port groups, the planes and the top
between them. Each partition is closed alone against input and output delays on
its ports, and the top is closed against the partitions' timing views. The
delays below are what we give each level's constraints in ``constraints/``.

All budgets are for the SS corner with the clock uncertainty (30 ps for setup,
8 ps for hold) and 5% derates on cells and wires. The SRAMs have a typical
view only, so they are derated by 10%, and every SRAM figure is an estimate.
A delay counts from the mean clock arrival at the level's registers, as the
sign-off port budgets do, so the clock latency of a level cancels. The shares
of one path add up to the 1,000 ps period, and each level carries the
uncertainty inside its own share.

Dispatch loop
-------------

The attempt and its result form a loop of two cycles across both partition
boundaries. We split each half of the loop as follows.

============================== ======== =========== ======== ===============
Half                           Port     Top wires   Planes   Reserve
                               group                         (revision B)
============================== ======== =========== ======== ===============
Forward, in t = 2p             200 ps   120 ps      480 ps   200 ps
Backward, in t = 2p+1          230 ps   120 ps      650 ps
============================== ======== =========== ======== ===============

- Forward, the attempt register of the port group drives ``dispatch_active``
  and ``dispatch_dest`` within 200 ps, so its output delay is 800 ps. The top's
  wires take 120 ps, which holds for the forward wiring of about 270 um that the
  floorplan keeps by placing the west-east exchange at the band's midline.
- The planes see the attempt 320 ps after the edge. The next revision adds one
  gate to each of the four stages, about 180 ps at SS, so we keep 200 ps of the
  planes' 680 ps free. The planes' input delay on ``dispatch_active`` and
  ``dispatch_dest`` is therefore 320 + 200 = 520 ps, and the four stages, the
  route state and the last-stage registers have 480 ps.
- Backward, the planes have 650 ps from the last-stage register through the
  egress-full gate and the four stages to ``dispatch_result``, an output delay
  of 350 ps. With 120 ps of top wire the result reaches the port group 770 ps
  after the edge, which leaves 230 ps for the 2:1 select into the next attempt
  register.

Payload and control
-------------------

Payload passes the top's register stage in both directions, so each of these
paths has a whole cycle between a partition and the top.

============================================ ============ =========== ==========
Path                                         Launched by  Captured by Delay
============================================ ============ =========== ==========
``dispatch_valid``, ``dispatch_data`` out    port group   top         600 ps
``dispatch_valid``, ``dispatch_data`` in     top          planes      200 ps
``deliver_valid``, ``deliver_data`` out      planes       top         250 ps
``deliver_valid``, ``deliver_data`` in       top          port group  250 ps
``deliver_free`` out                         port group   planes      300 ps
``deliver_free`` in                          port group   planes      300 ps
``slot_start``, ``plane_setup``,             top          partitions  300 ps
``port_enable``, ``rst_n`` in
``status_*`` out                             port group   top         300 ps
============================================ ============ =========== ==========

- The port group's stream register has 400 ps to ``dispatch_data``, since its
  SRAM read feeds the register and not the pin.
- The top's payload registers sit in the channels beside the buses, so 200 ps
  into the planes and 250 ps into the port groups cover a register's
  clock-to-output and the channel wire.
- ``deliver_free`` is registered at t = 11 and read in the planes' last stage
  several cycles later, but we time it as a single cycle with 300 ps outside,
  like the other control signals between levels.

Slice ports
-----------

The budgets of the slice's own ports are the specification's. The ingress and
egress buses go straight from the pins to the port groups, whose port pins lie
on the outer edge next to the die's. The port groups therefore take the
slice's budget plus 50 ps for the top's wire and port buffer.

======================================= ============= =========== ============
Ports                                   Clock         Slice       Port group
======================================= ============= =========== ============
``ingress_valid``, ``ingress_first``,   clk           400 ps in   450 ps in
``ingress_data``, ``egress_ready``
``ingress_ready``, ``egress_valid``,    clk           450 ps out  500 ps out
``egress_first``, ``egress_data``
``ring_in_*``                           ring_clk      5 ns in
``ring_out_*``                          ring_clk      5 ns out
``scan_in``, ``scan_en`` (shift)        chain's clock 5 ns in     5.05 ns in
``scan_out`` (shift)                    chain's clock 5 ns out    5.05 ns out
``scan_in`` (function)                  chain's clock 400 ps in   450 ps in
``scan_out`` (function)                 chain's clock 450 ps out  500 ps out
======================================= ============= =========== ============

- Chains 0 to 19 run on ``clk`` and chain 20 on ``ring_clk``. In function mode
  the ring chain keeps the 5 ns of the ring ports.
- In shift mode both clocks have a 10 ns period. ``scan_en`` is timed against
  both clocks, because it reaches registers of both domains. In function mode it
  is held at 0 by case analysis.
- ``rst_n`` and ``ring_rst_n`` are asynchronous and enter two-flop
  synchronizers, so they get a maximum delay of 1 ns and no hold check.

Clock crossings
---------------

Every path between ``ring_clk`` and ``clk`` ends in a two-flop synchronizer or
in data that a synchronized handshake qualifies. These are the enable
synchronizers, the request and acknowledge of the four-phase status copy with
its holding register and clear bits, and the reset synchronizers. We bound
each such path to one core period, which is the sign-off's longest allowed
maximum delay, without clock latency and without a hold check.
