Run 01: store-queue depth from the first synthesis
==================================================

The first synthesis of the full RTL (commit ``df48ba6``) was repeated at four store-queue
depths with the project's synthesis script, SS libraries of all three Vt flavours, the
functional constraints with ideal clocks and 4 threads. Only ``SQ_DEPTH`` changed between
the runs. Cells count every instance of the synthesized netlist, the ten macros included.
The scan swap later replaces flops one for one, so it adds no instances.

========  ======  =========  ===============  ======================
SQ_DEPTH  Cells   Registers  Area (um2)       Unrepaired WNS (ps)
========  ======  =========  ===============  ======================
16        50,666  9,755      21,416.7         -211.9
20        52,315  10,322     21,769.6         -317.8
24        55,790  10,904     22,223.9         -126.5
32        59,164  12,116     22,951.4         -123.7
========  ======  =========  ===============  ======================

One entry costs about 640 instances between 16 and 24, and fewer above 24, where the match
logic maps differently. The rule of the specification (Size) asks for
24 + round((50,000 - 55,790) / 640) = 15 entries, limited to 16. ``SQ_DEPTH`` is therefore 16,
and the count of 50,666 lies 1.3% over the planned 50,000, so the planned size stands.

The unrepaired slack is the synthesis timer's figure with wires by fan-out and the 102
high-fanout nets that layout buffers left unbuffered, so it says little about placed
timing. The worst path at 16 runs from the registered retirement pointer through a 41-load
inverter into the load-queue retirement compare. The synthesis estimate with those nets
buffered met 1,250 ps at every depth.

Vt mix at 16 entries: LVT 10.3%, RVT 87.5%, SLVT 2.1% of the standard cells.

Not checked here: placed timing and area, which the placement runs give.
