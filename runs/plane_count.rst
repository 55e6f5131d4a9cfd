===========
Plane count
===========

The reference model of the slice ran at three and four planes to set
``PLANES``. The model is cycle-accurate at the slice's ports, so the figures
include the ingress framing and admission credit, the egress-full gate and the
64-bit drain as well as the planes. The design review (O1) expected port 15 to
carry about 0.80 cell a slot at three planes under uniform traffic at the port
share, and 0.64 at one cell a slot, because port 15 is the lower input of every
element it enters and loses every conflict.

Set-up
======

- Sixteen ports, uniform random destinations, ``egress_ready`` always high.
- Planes whose stages resolve destination bits 0, 1, 3 and 2, as the
  specification now states.
- Port-share traffic: a cell arrives at each port at the start of every slot
  with probability 0.9375, which is 25 Gb/s of payload. Waiting cells are
  offered back to back, as a segmenter would.
- Saturated traffic: ``ingress_valid`` is high in every cycle.
- 500 slots of warm-up, then a window of 2,000 slots, with seed 1. Both plane
  counts see the same arrivals.
- A cell counts when its eighth beat is accepted. Every cell that leaves the
  egress is checked against its payload and against the order of its source.
- Gb/s is cells a slot times 480 payload bits over an 18 ns slot.

Every figure below was printed by this command, run from the repository root
(about 30 s on four processes)::

    python3 -m model.plane_count

Uniform traffic
===============

The shortfall of a port is the cells a slot it was offered in the window less
the cells it accepted. The backlog is the largest number of cells left waiting
in a segmenter at the end of the run.

====== ================ =========== ======== ==== ===== ================= =======
Planes Traffic          Lowest port Accepted Gb/s Mean  Largest shortfall Backlog
====== ================ =========== ======== ==== ===== ================= =======
3      Bernoulli 0.9375 15          0.775    20.7 0.929 0.166 (port 15)   360
3      saturated        15          0.625    16.7 0.977 0.375 (port 15)
4      Bernoulli 0.9375 8           0.933    24.9 0.940 none              0
4      saturated        15          1.000    26.7 1.000 none
====== ================ =========== ======== ==== ===== ================= =======

At three planes only port 15 falls short. Ports 0 to 14 accept what they are
offered (0.933 to 0.946 cell a slot), while port 15 accepts 0.775 against 0.942
offered, and its segmenter backlog grows through the whole run. Saturated, it
gets 0.625 cell a slot while the other ports get 1.000. Both figures agree with
the design review's estimate.

At four planes every port accepts all that it is offered. Port 8 is the lowest
only because its arrivals in this window came to 0.933 cell a slot, and no
segmenter is left with a backlog. Saturated, every port completes one cell in
every slot (26.7 Gb/s).

With seed 2 (``python3 -m model.plane_count --seed 2``) port 15 gets 0.797 at
three planes and 0.614 saturated, and at four planes no port falls short.

Hot spot
========

All sixteen ports send to port 0, at four planes. The egress drains one beat a
cycle, which is 2.25 cells a slot, so the free count that port 0 sends to the
planes is the limit. The upper input wins every conflict, so the lowest-numbered
port with a candidate takes each plane until the free count is spent.

======= ================ ============= ==================== =================
Port    Accepted (share) Share (share) Accepted (saturated) Share (saturated)
======= ================ ============= ==================== =================
0       0.940            41.8%         1.000                44.4%
1       0.934            41.5%         1.000                44.4%
2       0.376            16.7%         0.250                11.1%
3 to 15 0.000            0.0%          0.000                0.0%
all     2.250            100%          2.250                100%
======= ================ ============= ==================== =================

Ports 3 to 15 deliver nothing for the whole window. This is the starvation at
overload that the next revision's priority swap addresses. The model does not
yet include that revision, so its hot-spot figures are not run.

Decision
========

``PLANES`` is 4. Three planes do not carry 25 Gb/s on every port, since port
15 carries 20.7 Gb/s at the port share. Four planes carry the offered load on
every port, with one cell a slot (26.7 Gb/s) on every port when saturated.
