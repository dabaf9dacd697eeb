Run 14: first detailed route and a complete sign-off run
========================================================

Run 14 took the globally routed database of run 13 (2,805 um die, stock
repeater distance of 200 um, scan outputs straight from their last flops) to
a GDS, and ran ``signoff run signoff/caorle_chip.toml`` with every group, in
all three modes and at the slow, typical and fast corners. It was a first,
dirty pass to find what the flow and sign-off still miss.

1. Detailed routing
-------------------

The first attempt placed the filler cells ahead of detailed routing. Routing
converged (0 violations after 16 minutes on 8 threads), but antenna repair
then had no room for its diodes::

    [INFO GRT-0012] Found 29 antenna violations.
    [ERROR DPL-0036] Detailed placement failed.

The fillers now go in after antenna repair (``FILL_CELLS`` alone, in the
flow's own fill step). The second attempt routed with 0 violations and
repaired every antenna in 40 minutes. The GDS was streamed by the flow's
merge, without seal ring or fill.

2. Sign-off
-----------

The run took 1 hour 47 minutes, 1 hour 47 of it in ``drc``. The verdict was
``SIGNOFF FAIL``, with 23 checks passed and these failed.

=============  ===============================================================
Check          Failure
=============  ===============================================================
crossings      310 crossings with no ``[[crossing]]`` entry
slack          setup -0.728 ns (scan_out ports), -0.334 ns on registers; hold
               -0.106 ns at A0's DIN pins (slow), -2.77 ns in shift mode on
               the functional inputs
clocks         port skew 1.48 ns in shift mode (SPI registers behind the test
               clock multiplexer), one clock pin at 150.35 ps against 150
electrical     slew and capacitance at SRAM pins, fanout 16 at two clock roots
routing        the 32 signal ports' pins lie on their bond pads in TopMetal2
drc            107 density markers (no fill in the GDS), Activ to Metal5
record         ``runs/signoff.csv`` has no row
=============  ===============================================================

Static IR drop read 0.649% (7.8 mV at 1.0 times the workload's 95.3 mW),
within the 1.6% limit. LVS, gate-level simulation of all ten bench runs on
both netlists (MBIST included), equivalence and the RTL comparison passed.

3. What followed
----------------

Run 15 gates each scan output with scan_en, so functional mode has no path
from the chain's last flop to the 10 pF board load, and lists every crossing.
The finished GDS gets a seal ring and fill (``scripts/gds_finish``).
