..
   ===========================================================================
   clocks.rst : clocks, resets and clock-domain crossings
   ===========================================================================

2. Clocks, Resets and Crossings
===============================

2.1 Clocks
----------

Two PLLs of the device's four and nine primary clocks of its sixteen are
used. The 24 MHz board reference feeds both PLLs and the clock and reset
controller. Each ADC's bit clock drives its own capture domain through an
edge-clock synchroniser (ECLKSYNCB) and a divider (CLKDIVF, divide by 2).
The clocks are listed in the following table.

==============  =========  ==================================  ===============
Clock           Frequency  Source                              Used by
==============  =========  ==================================  ===============
clk_ref         24 MHz     clk_ref_24 pin, bank 1              PLL references,
                                                               clock and reset
                                                               controller
clk_tx_edge     288 MHz    PLL A CLKOP, bank 2 ECLKSYNCB       ODDRX2F edge
                                                               clock
clk_tx          144 MHz    PLL A CLKOS                         transmitter
clk_dp          96 MHz     PLL A CLKOS2                        branch datapaths
clk_host        48 MHz     PLL A CLKOS3                        SPI, registers
clk_cmb         84 MHz     PLL B CLKOP                         combiner, framer
                                                               write side
clk_rx_edge[b]  288 MHz    ADC b DCO, ECLKSYNCB                IDDRX2F edge
                                                               clock
clk_rx[b]       144 MHz    ADC b DCO, CLKDIVF                  capture of
                                                               branch b
==============  =========  ==================================  ===============

The PLL settings are derived as follows. Both PLLs have a 24 MHz reference
and feed back from CLKOP, so f(CLKOP) = 24 MHz x CLKFB_DIV / CLKI_DIV and the
VCO runs at f(CLKOP) x CLKOP_DIV, inside the device's 400 to 800 MHz range.

=====  ========  =========  =========  =====  ==========================
PLL    CLKI_DIV  CLKFB_DIV  PFD        VCO    Output dividers
=====  ========  =========  =========  =====  ==========================
A      1         12         24 MHz     576    CLKOP 2, CLKOS 4, CLKOS2 6,
                                              CLKOS3 12
B      2         7          12 MHz     672    CLKOP 8
=====  ========  =========  =========  =====  ==========================

The device has four CLKDIVF, two per side, and all four serve the ADCs. The
transmitter therefore takes its 144 MHz clock straight from PLL A, phase-set
against the 288 MHz edge clock. nextpnr does not time the transfer from
SCLK to ECLK inside ODDRX2F, so the transmit I/O budget (section 12.4)
carries it as arithmetic, and it stays a known risk until measured.

2.2 Resets
----------

The clock and reset controller runs on clk_ref. It holds every domain in
reset until PLL A and PLL B report lock, and releases each domain's reset
synchronously in that domain. A reset of a single domain is requested by the
host through the RESET register (section 3.11), by a loss condition, or by
the board reset, which resets every domain. Each reset is held for at least
16 cycles of clk_ref (667 ns), which is four or more cycles of the slowest
clock on either side of any crossing, so the far side of every crossing sees
it. The units on clk_dp, clk_cmb and clk_tx take their reset through a
copy of two registers placed among their loads, and each unit of a branch
has a copy of its own. All copies of one reset have the same depth, so the capture's
datapath side, the branch and the combiner's record FIFO leave a branch
reset in the same cycle. The effect of each reset alone is given in the
following table.

===============  ============================  ================================
Reset            Domain it clears              Effect on the other domains
===============  ============================  ================================
rst_rx[b]        capture of branch b, its      branch b loses its samples and
                 edge-clock sync sequence      leaves the combiner within two
                                               symbols, the first sample after
                                               it carries a discontinuity flag
rst_branch[b]    datapath of branch b          record FIFO b reads empty and
                                               branch b leaves the combiner;
                                               the other branches are not
                                               touched
rst_dp           all four branch datapaths,    every branch reacquires; the
                 the timestamp counter         combiner sends idle words
rst_cmb          combiner, framer write side   record FIFOs report full, so
                                               every branch drops and counts
                                               whole symbols; the link sends
                                               idle words
rst_tx           transmitter, framer read      the framer FIFO reports full
                 side                          and the framer drops and counts
                                               whole frames
rst_host         SPI slave, registers          configuration returns to its
                                               reset values, which reach the
                                               other domains as a normal
                                               change
===============  ============================  ================================

No port accepts a transfer while the logic behind it is in reset. A crossing
FIFO whose far side is in reset reports full to its writer and empty to its
reader, and its writer drops and counts whole symbols or frames. In the
first cycle of its own write-side reset the FIFO refuses a write while wfull
is still low, and wfull rises in the next cycle. The full flag therefore
leaves flip-flops only, and the writer, which shares that reset, ignores it
in that cycle. Each fill level of the FIFO (wlevel, rlevel) reads zero from
the cycle in which its side's synchroniser shows the far reset, or from the
cycle after its own reset begins, to the cycle after both have ended. The
pointer of a far side whose clock has stopped keeps its last value, so the
level would otherwise stay stale for the whole reset. The SPI
slave ignores a transaction that starts while rst_host is asserted and
leaves MISO at high impedance.

2.3 Crossings
-------------

Every crossing is asynchronous, including those between the outputs of
PLL A, and uses one of the shared crossing cells: a Gray-pointer FIFO
(async_fifo), a toggle handshake for words (cdc_bus), a toggle crossing for
pulses (cdc_pulse), a two-flop synchroniser for levels and Gray codes
(cdc_sync), or a reset synchroniser (reset_sync). The crossings are listed
in the following table, one row for each direction, source clock and cell.
A cell that returns a pointer, an acknowledge or a reset to its source has a
row for that direction as well. The bound is the largest routed delay that
the crossing can take (section 12.4), where period stands for one period of
the destination clock.

====  ==============  ==============  ==========  =============  ==================================
No.   From            To              Cell        Bound          Content
====  ==============  ==============  ==========  =============  ==================================
C1    clk_rx[b]       clk_dp          async_fifo  6.94 ns        samples, write pointer, write reset
C1    clk_dp          clk_rx[b]       async_fifo  period         read pointer, read reset
C1    clk_rx[b]       clk_dp          cdc_sync    6.94 ns        Gray write count, capture health
C2    clk_dp          clk_cmb         async_fifo  10.42 ns       records, write pointer, write reset
C2    clk_cmb         clk_dp          async_fifo  period         read pointer, read reset
C3    clk_cmb         clk_tx          async_fifo  period         framer words, write pointer
C3    clk_tx          clk_cmb         async_fifo  6.94 ns        read pointer, read reset
C3    clk_tx          clk_cmb         cdc_sync    period         transmitter reset seen by the framer
C4    clk_host        clk_dp          cdc_bus     period         configuration, snapshot command
C4    clk_dp          clk_host        cdc_bus     period         acknowledge and reset of C4
C4    clk_host        clk_cmb         cdc_bus     period         configuration
C4    clk_cmb         clk_host        cdc_bus     period         acknowledge and reset of C4
C4    clk_host        clk_ref_24      cdc_sync    period         reset requests
C5    clk_dp          clk_host        cdc_bus     period         branch and snapshot status
C5    clk_host        clk_dp          cdc_bus     period         acknowledge and reset of C5
C5    clk_cmb         clk_host        cdc_bus     period         combiner status
C5    clk_host        clk_cmb         cdc_bus     period         acknowledge and reset of C5
C5    clk_tx          clk_host        cdc_bus     period         transmitter status
C5    clk_host        clk_tx          cdc_bus     period         acknowledge and reset of C5
C5    clk_ref_24      clk_host        cdc_sync    period         PLL lock and DCO activity
C6    clk_dp          clk_cmb         cdc_sync    period         branch resets
C6    clk_dp          clk_cmb         cdc_pulse   period         refused records
C7    clk_rx[b]       clk_ref_24      cdc_sync    period         DCO activity toggle
C8    clk_ref_24      clk_dp          reset_sync  period         rst_dp, rst_branch[b]
C8    clk_ref_24      clk_cmb         reset_sync  period         rst_cmb
C8    clk_ref_24      clk_tx          reset_sync  period         rst_tx
C8    clk_ref_24      clk_host        reset_sync  period         rst_host
C8    clk_ref_24      clk_rx[b]       reset_sync  period         rst_rx[b]
C9    clk_tx          clk_tx_edge     ODDRX2F     section 8.7    link words inside ODDRX2F
C10   clk_dp          clk_host        DP16KD      section 4.4.5  snapshot entries inside the block RAM
C11   clk_host        clk_rx[b]       cdc_bus     period         DELAYF taps, test pattern, lane check
C11   clk_rx[b]       clk_host        cdc_bus     period         acknowledge and reset of C11
C12   clk_rx[b]       clk_host        cdc_sync    6.94 ns        Gray frame and lane error counts
C13   clk_rx_edge[b]  clk_rx[b]       IDDRX2F     section 4.1.2  lane bits inside IDDRX2F
====  ==============  ==============  ==========  =============  ==================================

Paths that nextpnr reports with an ``<async>`` end start or end at a port or
at the control pin of a clock cell, and are not crossings between clocks.
They are listed in the following table with the budget that covers them.

==============  ==============  ===============================================
From            To              Path
==============  ==============  ===============================================
<async>         clk_host        SPI pins into their synchroniser, section 10.3
<async>         <async>         spi_cs_n to the spi_miso enable, section 10.3
<async>         clk_ref_24      board_reset_n and PLL lock into synchronisers
clk_host        <async>         spi_miso and irq_n, section 10.3
clk_dp          <async>         gain word and strobe pins, section 12.3
clk_ref_24      <async>         ECLKSYNCB stop and CLKDIVF reset of each capture
clk_tx          <async>         ECLKSYNCB stop of the transmitter, section 8.7
==============  ==============  ===============================================

The Gray pointers of C1 to C3 and the counts of C1 and C12 change one bit
per step, so a synchroniser never sees a value that was not once valid,
provided the routed delays of one pointer's bits differ by less than the
shortest time between two steps. That is one source period where it is
shorter than the destination period: 6.94 ns for the values that step on
consecutive clk_rx or clk_tx cycles, and 10.42 ns for the write pointer of
C2. The words of C4, C5 and C11 are held stable from the request toggle
until its acknowledge returns, so the destination samples them without a
synchroniser. The toggle of a cdc_pulse has no reset, because a source
reset that returned it to zero would reach the destination as one more
pulse. A destination in reset drops the pulses that arrive meanwhile. The
snapshot entries of C10 are read only after the fill has
ended (section 4.4.5), and C9 and C13 are transfers inside the I/O cells
between an edge clock and its slow clock.

The netlist check (``scripts/cdc_check.py``, run by ``make cdc`` in CI)
reads the synthesized netlist. The clock of every register is traced back
through nets and ECLKBRIDGECS to a PLL output, a CLKDIVF or ECLKSYNCB
output or a clock pin, and its domain is the clock of the pin
specification's clock table (section 11.5) that names the net there. A
register whose clock cannot be traced so fails the check. Every register
input that is reached through logic from a register of another domain, or
from a port, must be one of the following:

* the first stage of a cdc_sync, which takes the cell's input straight and
  feeds only the next stage of the same cell,
* the asynchronous reset of a reset_sync stage, driven by its rst_in,
* a register of a cdc_bus's dst_data fed from the same cell's held word,
* the read side of an async_fifo's RAM, fed from that RAM.

The transfers inside a two-clock block RAM, ODDRX2F or IDDRX2F are counted
as crossings of the cell. The crossings found, by source clock, destination
clock and cell, must equal the rows of the crossing table.
