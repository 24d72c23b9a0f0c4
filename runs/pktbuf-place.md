# Place stage on the full-size packet buffer start

Run by `make pktbuf-tool` (stitching step, tool code of commit 08cce89) on
the frozen start database
`build/pktbuf/results/asap7/pktbuf/start/3_1_place_gp_skip_io.odb`
(SHA-256 09e4f8ea..., 60,943 instances, 7,218 scan elements), with
`tests/cases/pktbuf/scan.toml`:

    lulua-scan place --config tests/cases/pktbuf/scan.toml --db START --out build/pktbuf/results/asap7/pktbuf/tool/place_stage

The stage took 27.2 s of wall time, against its budget of 3 minutes, on a
machine shared with the baseline's flow.

| Figure | Value |
|---|---|
| clock groups | clk_core_rise, clk_eg_fall, clk_eg_rise, clk_in_rise |
| chains | 8, of 902 or 903 bits (mean 902.25, largest deviation 0.083%) |
| lockup latches | 3, all DLLx1 on direct leaf nets (eg_fall to core_rise, core_rise to eg_rise, eg_rise to in_rise) |
| added cells | 94 (3 latches, 91 entry buffers), 7.29 um2 |
| changes | 7,417 connects, 8 disconnects, 8 tie cells removed |
| estimated scan wirelength | 10,977 um (centre to centre, before the stock placement) |

From the report:

    chain4     scan_in[4]       scan_out[4]         902       1     1415.8  clk_eg_fall clk_core_rise
    chain7     scan_in[7]       scan_out[7]         903       2     1748.3  clk_core_rise clk_eg_rise clk_in_rise
    mean 902.25 bits, shortest 902, longest 903, largest deviation 0.75 bits (0.083%)

`lulua-scan check` passed on the stage's `result.v` (8 chains, 7,218 bits,
3 latches, 6.9 s), and `check --structure` passed against the start's own
netlist (94 added instances, 58,003 base nets, 14.9 s).

The first attempt to take this result through the stock flow stopped in
timing-driven global placement: the flow held the tool's cells dont-touch
through that step, and the repair inside it stopped with RSZ-3006 when it
tried to buffer a net that an entry buffer loads. The flow now holds the
output nets of the tool's cells instead, which keeps the entry buffers
through `remove_buffers` (94 of 94 kept in a trial on the same database)
and leaves the repair free. `runs/pktbuf-tool.md` has the rest of the
tool's flow.

The earlier start (commit cc02a9b, 144 um die) gave the same chain lengths
and latches in 28.9 s, with an estimated scan wirelength of 11,158 um.

## Trial through the stock flow

On the earlier start, the stage output was taken through the stock steps from global
placement on, under the variant name `trial`, before the start was frozen.
The stock repair after the tree then inserted 5,172 hold buffers in
1,075 s (RSZ-0032), with the worst hold slack at an SI pin at -88.8 ps
before repair. The links are ordered by distance only at this stage, so the
skew of the clock tree between neighbours falls on the scan links. This is
what the `cts` stage is for, and the same repair runs in the baseline.
Detailed routing of the trial had not finished when this record was
written, so no routed figure comes from it.

Not run: the shift simulation of this netlist at full size (started, about
an hour in Icarus), routed wirelength, signoff timing.
