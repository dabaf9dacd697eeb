.. ============================================================================
.. integration.rst : Caorle-BRX notes for chip and board integration
.. ============================================================================

############################
Caorle-BRX Integration Notes
############################

************
1  Overview
************

Caorle-BRX is delivered as a complete padded die of 2,865 um square in
IHP SG13G2, with seal ring and fill. It runs from a 1.2 V core supply and a
3.3 V I/O supply, takes three asynchronous clocks, and connects to an external
ADC on the west edge and a host on the east edge. The ports and registers are
specified in the interface specification, and the design in the
specification.

*************
2  Pad ring
*************

The ring holds 52 pads of 80 um by 180 um between four 180 um corner cells.
The pads on each side are listed below. Each side carries at least one core
supply pair.

=======  ===================================================  =================================
Side     Signal pads                                          Supply pads
=======  ===================================================  =================================
West     adc_clk, adc_i[3:0], adc_q[3:0], fe_gain[3:0] (13)   1 VDD/VSS pair, 1 IOVDD/IOVSS pair
East     spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq,         2 VDD/VSS pairs, 1 IOVDD/IOVSS pair
         time_mark, status (7)
South    clk_core, rst_n, test_mode, scan_en, scan_in[3:0],   1 VDD/VSS pair, 1 IOVDD/IOVSS pair
         scan_out[3:0] (12)
North    none                                                 2 VDD/VSS pairs, 1 IOVDD/IOVSS pair
=======  ===================================================  =================================

The pad cells and their instance names are listed below. A bus bit is named
with its index, for example ``u_pad_adc_i_0``.

==================================  ========================  ===========================================
Pads                                Cell                      Instance names
==================================  ========================  ===========================================
Inputs (20)                         sg13g2_IOPadIn            ``u_pad_<port>``
Outputs (12)                        sg13g2_IOPadOut16mA       ``u_pad_<port>``
Core supply (6 + 6)                 sg13g2_IOPadVdd, Vss      ``u_pad_vdd_<side><n>``, ``u_pad_vss_<side><n>``
I/O supply (4 + 4)                  sg13g2_IOPadIOVdd, IOVss  ``u_pad_iovdd_<side>``, ``u_pad_iovss_<side>``
==================================  ========================  ===========================================

The side is one of west, east, south and north, and n counts from 0 on each
side. The pad table with the coordinates of every bond pad is written by the
floorplan script with the layout.

************
3  Supplies
************

The supplies are listed below. The core grid is fed only from the six core
supply pairs, and the static IR drop is signed off against them.

=========  ===============  ==============  ==================================
Supply     Nominal          Range           Pads
=========  ===============  ==============  ==================================
VDD, VSS   1.2 V            1.08 to 1.32 V  6 pairs (west 1, east 2, south 1, north 2)
IOVDD      3.3 V            3.0 to 3.6 V    4 pairs, one on each side
=========  ===============  ==============  ==================================

Timing is signed off at slow_1p08V_125C and fast_1p32V_m40C. The board must
keep the core supply at the pads within that range, because the chip's own IR
drop is budgeted inside the die.

**********
4  Clocks
**********

The clocks and their sources are listed below. The three are asynchronous to
each other, and none needs a fixed phase to another.

==========  ==========================  ===================  ====================================
Pin         Source                      Frequency            Note
==========  ==========================  ===================  ====================================
clk_core    oscillator on the board     117.5 MHz            25 MHz from the tester in shift
adc_clk     ADC, forwarded with data    8.184 MHz            must run for irq, status, time_mark
spi_sclk    host                        up to 25 MHz         idles low, runs only in transactions
==========  ==========================  ===================  ====================================

``irq`` and ``status`` are launched on adc_clk and stop changing while
the ADC clock is stopped. A host that powers the ADC down reads ``STATUS`` and
``IRQ_STATUS`` over SPI instead.

**********************************
5  Reset and power-up sequence
**********************************

After power-up the chip is brought into operation in the steps below.

1. Ramp VDD and IOVDD, and start clk_core and adc_clk.
2. Hold ``rst_n`` low for its minimum length with ``spi_cs_n`` high, and keep
   ``test_mode`` and ``scan_en`` low.
3. Release ``rst_n`` and keep ``spi_cs_n`` high for the time given in the
   interface specification (section 6.1).
4. Read ``ID`` and check the design code 0xCA0B and the channel count (6).
5. Optionally run BIST and check ``STATUS.bist_fail`` and ``BIST_RESULT``.
6. Load the 256 twiddle words into the T window and the schedule into the S
   window (specification 5.5 and 5.6).
7. Set ``IRQ_MASK``, then set ``CTRL.seq_run``.
8. Acquire beacons with ``ACQ_PRN``, ``ACQ_FREQ`` and ``ACQ_START``, and hand
   them to slots through the staging registers.

T, S and C are undefined after any core reset or BIST run. The host
loads T and S again before it sets ``CTRL.seq_run`` or starts an acquisition,
and the next acquisition runs the code spectrum pass by itself. After a
sample soft reset the host sets ``CTRL.seq_run`` again.

***************
6  Board loads
***************

Each output is an sg13g2_IOPadOut16mA driver, timed into a 10 pF board load.
A larger load needs the output budgets of the interface specification to be
checked again. The inputs are 3.3 V CMOS pads without pull resistors, so
``test_mode`` and ``scan_en`` must be tied low on a board that does not use
scan, and ``spi_cs_n`` needs a pull-up where the host can float it.

*****************
7  Test hooks
*****************

Scan uses four chains between ``scan_in[3:0]`` and ``scan_out[3:0]``. With
``test_mode`` and ``scan_en`` high, all registers are clocked from clk_core
through the test clock muxes and the chains shift at up to 25 MHz. All
asynchronous resets are then ``rst_n`` alone, which must be held high while
shifting. Outside shift, ``scan_out`` carries the last register of each chain
and must be ignored.

Memory BIST needs no test pins. The host starts it over SPI with
``CTRL.bist_start``, waits for ``STATUS.bist_done`` (or the interrupt), and
reads ``STATUS.bist_fail`` and ``BIST_RESULT``. ``CTRL.bist_invert`` makes a
run fail on purpose, to check the result path. ``status`` is high while BIST
runs.

*******************
8  Hand-off views
*******************

The Makefile builds the views below from the final routed database with
``make handoff``. They describe the padded die as one cell, ``caorle_chip``.

==========  ===============================  ====================================================
View        File                             Content
==========  ===============================  ====================================================
GDS         caorle_chip.gds                  layout with seal ring and fill
LEF         caorle_chip.lef                  abstract with pad pins and blockages
Liberty     caorle_chip_<corner>.lib         timing model at slow_1p08V_125C and fast_1p32V_m40C
Netlist     caorle_chip.v                    final Verilog netlist with scan stitched
SPEF        caorle_chip_<corner>.spef        extracted parasitics at each corner
SDC         caorle_chip_<mode>.sdc           constraints for func, shift and mbist
==========  ===============================  ====================================================

The Liberty views are written from constraints that leave out the drive of the
clock port, each in a session with one corner loaded. Figures that rest on the
kit's abstract SRAM views are estimates, and the SRAM fast view is
characterised at -55 C rather than -40 C.
