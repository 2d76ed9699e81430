Run 03: first clock tree, route and sign-off timing
===================================================

The placed design of the 05:42 working RTL (``SQ_DEPTH`` 16) was taken through the clock
tree, global and detailed routing and the final stage with the scripts of commit
``3d668cb``, with SS and FF loaded as two corners and the layout tool at 8 threads. Floorplan to GDS
took 6 min 20 s.

==========================  ================  ===============  ========  ===
Stage                       Setup WNS at SS   Hold WNS at FF   Overflow  DRC
==========================  ================  ===============  ========  ===
clock tree                  met               met              n/a       n/a
global route, repaired      +26.2 ps          +10.0 ps         0         n/a
detailed route, extracted   +50.7 ps          +6.2 ps          0         0
==========================  ================  ===============  ========  ===

The register tree has 720 LVT buffers and 25.1 ps of skew, with clock-pin slew at most
58 ps at SS. The macro clock pins hang on their own branch with a leaf at each pin-channel
mouth, and lead their registers by 49.8 to 73.0 ps at FF. All 1,632 macro inputs meet
hold at FF (worst +79.7 ps) with no hold buffer on any of them. We found that the lead at
FF is only about 0.45 of the lead at SS, and that an SS lead above about 130 ps costs hold
on the read side, where the T registers clock late behind the doubleword clock gates
(650 hold buffers at 150 ps). The tree stage now fails outside 48 ps at FF to 130 ps at SS.

Sign-off's timing groups on the final DEF disagreed with the flow in two ways::

    FAIL parasitics  226 nets unannotated (scan_enable_*, write_buffer_*)
    FAIL slack       hold func/FF -13.1 ps, 82 ends (snp_req_addr[20] -> u_snoop.u_request_queue)
    PASS slack       setup, every mode and corner, worst +70.6 ps

The unannotated nets carried the same names as their buffers, which the parasitics reader
takes for instance pins. The input-port hold misses came from two causes. The flow's 5 ps
hold margin was thin against sign-off's extraction at three corners, and the SDC was read
before parasitics were estimated, so that the mean clock arrival used for the port budgets
picked a reference register 18 ps late at FF.

Fixes that followed: nets made by the scan and floorplan scripts get names of their own, a
typical corner joins the flow's timing, the route-stage hold repair has a 20 ps margin, and
each stage reads the SDC again after parasitics are estimated or extracted. Run 04 shows the
result.

Not run here: sign-off's clocks, DRC and LVS checks.
