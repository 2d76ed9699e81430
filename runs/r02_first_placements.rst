Run 02: first placements and the long paths they showed
=======================================================

The first netlists were placed on the designed floorplan with timing-driven global
placement, port buffers, ``repair_design`` and legalization, and timed at SS with ideal
clocks, the functional constraints (38 ps uncertainty, 5% derate, 10% on the macros) and the
80 ps macro clock lead. ``repair_timing`` was left out on purpose, so that the figures show
the RTL's own depth and distances. These runs were made on the working RTL between the first
synthesis and the commit of the fixes in ``8eba5e6``, at ``SQ_DEPTH`` 24, and cannot be
repeated from a commit.

===============  ==============  =============  ================================
Netlist          Setup WNS (ps)  TNS (ps)       Note
===============  ==============  =============  ================================
first RTL        -75.0           -329.9         30 failing endpoints
second RTL       -38.9           -142.2         seeds 2 and 3: -219.8, +23.3
===============  ==============  =============  ================================

On the first netlist the miss sat in three places, each 17 to 29 gates deep with little
wire. The tag engine's read cycle selected the pending row, chose the victim (pseudo-LRU
skipping locked, pinned and pending ways) and muxed its state and tag in one cycle
(-75 ps). The lock table applied the raw ``rob_flush_age`` compare to its valid, returned
and load-enable logic in the port cycle (-58 ps). The parity log captured the first bad way
from the unregistered row (-31 ps)::

    -75.0  u_tag_ctrl.line_q -> u_tag_ctrl.result_victim_state[1]    29 gates
    -57.7  rob_flush_age[1] -> u_lock_table.returned_q[3]             17 gates
    -31.5  u_tag_ctrl.main_parked_q -> u_counters.parity_capture_set  29 gates

The second netlist registered the flush in the queues and split the tag read cycle. Its
worst path was then the event counters' 32-bit increment, mapped as a ripple of 20 OR
gates (-38.9 ps). The spread between placement seeds came from one-cycle paths between
the queue column and the north-east strip, around the tag pair: the store-queue head feeding
the miss table and the victim choice in the same cycle failed by 220 ps on one seed.

Fixes that followed, all in the RTL (commit ``8eba5e6``): the flush pins are registered
once at the west edge, the store-queue head line and age are copied into the drain before
they reach the miss table and the tag engine, the counters use a 4-bit carry-lookahead
incrementer, and the tag engine reads registered per-way parity and finds empty ways from
the state bits alone. A trial ``repair_timing`` on the second placement reached +59 ps,
which showed that none of the paths was out of reach.

Utilization on the placed design was 54.7% and 53.8%, the trial global route had no
overflow, and the tightest spot was the main tag's pin edge.
