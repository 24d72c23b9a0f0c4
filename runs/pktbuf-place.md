# Place stage on the full-size packet buffer start

Run at commit cc02a9b on the start database
`build/pktbuf/results/asap7/pktbuf/start/3_1_place_gp_skip_io.odb`
(SHA-256 a44cf2c0...6689, 61,026 instances, 7,218 scan elements), with
`tests/cases/pktbuf/scan.toml`:

    lulua-scan place --config tests/cases/pktbuf/scan.toml --db START --out build/runs/pktbuf-place

The stage took 28.9 s of wall time, against its budget of 3 minutes. The
start is not frozen yet, so these figures stand until the frozen start is
stitched again.

| Figure | Value |
|---|---|
| clock groups | clk_core_rise, clk_eg_fall, clk_eg_rise, clk_in_rise |
| chains | 8, of 902 or 903 bits (mean 902.25, largest deviation 0.083%) |
| lockup latches | 3, all DLLx1 on direct leaf nets (eg_fall to core_rise, core_rise to eg_rise, eg_rise to in_rise) |
| added cells | 94 (3 latches, 91 entry buffers), 7.29 um2 |
| changes | 7,417 connects, 8 disconnects, 8 tie cells removed |
| estimated scan wirelength | 11,158 um (centre to centre, before the stock placement) |

From the report:

    chain4     scan_in[4]       scan_out[4]         902       1     1344.1  clk_eg_fall clk_core_rise
    chain7     scan_in[7]       scan_out[7]         903       2     1851.0  clk_core_rise clk_eg_rise clk_in_rise
    mean 902.25 bits, shortest 902, longest 903, largest deviation 0.75 bits (0.083%)

`lulua-scan check` passed on the stage's `result.v` (8 chains, 7,218 bits,
3 latches, 7.0 s), and `check --structure` passed against the start's own
netlist (94 added instances, 58,003 base nets, 15.3 s).

## Trial through the stock flow

The same stage output was taken through the stock steps from global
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
