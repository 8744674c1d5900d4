===================
Maupin-TR interface
===================

``maupin_tr`` takes one block of 32 complex samples per polarization in each
valid ``clk`` cycle and returns up to 64 symbols per cycle, one per slot of its
sixteen tiles. Programming and status go through an AHB-Lite slave on ``hclk``.
The values of the symbols and of the loop registers are defined in the
Maupin-TR specification (sections Sample stream and phase, and Loop hub) and
are not repeated here. ``PHASES`` is 16 as set in ``tr_pkg``.

Ports
=====

Clocks, resets and the AHB-Lite slave enter on the south side, samples on the
west side and symbols leave on the east side.

.. list-table:: Ports of ``maupin_tr``
   :header-rows: 1
   :widths: 16 6 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - compute clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - compute reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - south
     - AHB clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - fabric reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - west
     - ``smp_data`` carries a block
   * - ``smp_data``
     - in
     - 768
     - ``clk``
     - west
     - 32 samples of X and 32 samples of Y
   * - ``sym_valid``
     - out
     - 64
     - ``clk``
     - east
     - one valid bit per slot, bit ``4j+s`` for slot ``s`` of tile ``j``
   * - ``sym_data``
     - out
     - 1024
     - ``clk``
     - east
     - one symbol per slot
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - south
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - south
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - south
     - IDLE, BUSY, NONSEQ or SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - south
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - south
     - transfer size
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - south
     - burst type, not used
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - south
     - protection, not used
   * - ``ahb_hmastlock``
     - in
     - 1
     - ``hclk``
     - south
     - locked transfer, not used
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - south
     - previous transfer on the bus has completed
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - south
     - write data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - south
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - south
     - OKAY (0) or ERROR (1)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - south
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - not assigned
     - shift enable, holds the clock gates open
   * - ``scan_mode``
     - in
     - 1
     -
     - not assigned
     - test mode, bypasses the ``rst_n`` synchronizer
   * - ``scan_in``
     - in
     - 18
     -
     - not assigned
     - scan chain inputs
   * - ``scan_out``
     - out
     - 18
     -
     - not assigned
     - scan chain outputs, tied low in RTL and connected when the flow
       stitches the chains

Sample and symbol formats
=========================

Sample ``n`` (0 to 31, sample 0 earliest) of polarization ``p`` (0 for X, 1 for
Y) occupies ``smp_data[12(32p+n)+11 : 12(32p+n)]``. I is the low six bits and Q
the high six bits, both two's complement. For example, sample 5 of Y has I in
bits 449:444 and Q in bits 455:450.

Slot ``s`` of tile ``j`` occupies ``sym_data[16(4j+s)+15 : 16(4j+s)]``. I is the
low byte and Q the high byte, both two's complement with one fraction bit more
than the sample. Tiles 0 to 7 carry X and tiles 8 to 15 carry Y. Tile ``j``
covers the four sample intervals starting at local samples ``4t-2`` to ``4t+1``
of its polarization, with ``t = j mod 8``. In each cycle the valid symbols of
one polarization are in time order when taken by increasing ``j`` and then
increasing ``s``.

Valid-qualified buses
=====================

A cycle with ``smp_valid`` low carries no block. Its ``smp_data`` is ignored,
the phase ``psi`` does not advance, ``BLOCKS`` does not count it and the sample
history keeps the last three samples of the previous valid block. Samples
presented while the compute domain is in reset are dropped.

A valid block on ``smp_*`` in cycle ``c`` produces its symbols on ``sym_*`` in
cycle ``c+9``. In that cycle slots 0 to 2 of all tiles are valid, and slot 3 of
a tile is valid only when all four of its intervals hold a symbol, so a block
gives 48 to 64 symbols (Maupin-TR specification, section Slot map). In a cycle
``c+9`` whose cycle ``c`` carried no block, ``sym_valid`` is zero.

The data of a slot is loaded only in a cycle in which its ``sym_valid`` bit is
1. In other cycles it holds the last symbol of that slot. The data
registers have no reset, so a slot reads as unknown until its first valid
symbol after power-up. The one exception follows ``rst_n``: ``sym_valid`` is
cleared from the third rising ``clk`` edge after ``rst_n`` falls (the fourth
when the fall comes within a setup time of the first), while the tiles are
still in mid-block, so at that edge and the next a slot's data can take the
symbol that was due there without its ``sym_valid`` bit. After that
``rst_n`` leaves the data unchanged.

Latency is counted with every cycle valid, from the cycle in which the earliest
sample used by a symbol is on ``smp_*`` to the cycle in which the symbol is on
``sym_*``. It is 9 cycles, except for the symbols of intervals 0 to 2 of tiles 0
and 8, which start from samples of the previous block and take 10 cycles. The
specification's limit is 15 cycles.

The loop step ``w`` produced by the block in cycle ``c`` is used by the blocks
on ``smp_*`` in cycle ``c+14`` or later. Window samples from before the first
valid block after a reset are zero. Symbols are defined only once all rows below
``PHASES`` and all four band-edge taps have been written and committed, because
the coefficient banks have no reset.

AHB-Lite slave
==============

The slave has a 12-bit byte address and a 32-bit data bus. A transfer is a
NONSEQ or SEQ whose address phase is sampled with ``ahb_hsel`` and
``ahb_hready`` high. Every beat of a burst is handled as a single transfer, and
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` do not change the outcome.
IDLE and BUSY get a zero-wait OKAY.

The registers are in the compute domain and are reached over a four-phase
request and acknowledge handshake. A transfer is held with ``ahb_hreadyout`` low
until the compute side has performed it. The number of wait states depends on
the phase of the two clocks, and a transfer's data phase lasts at most 8
``hclk`` cycles (7 wait states) with both clocks at their periods. Transfers take effect in the
order in which they were issued, and a write that completes with OKAY has
reached its register or the input stage of the write bus, so a read that
follows it returns the new value.

.. list-table:: Responses
   :header-rows: 1
   :widths: 45 15 40

   * - Transfer
     - Response
     - Effect
   * - read of a register, any size
     - OKAY
     - ``ahb_hrdata`` returns the whole word
   * - read of ``COMMIT``, ``COEF[r]`` or ``BE_TAP[q]``
     - OKAY
     - reads 0
   * - word write to a register
     - OKAY
     - register or write bus updated
   * - write of byte or halfword size, at any address
     - ERROR
     - nothing changes
   * - transfer with ``ahb_hsize`` above a word
     - ERROR
     - nothing changes
   * - word write or read of any size at an unmapped address
     - OKAY
     - reads 0, write ignored
   * - NONSEQ or SEQ while the compute domain is in reset
     - ERROR
     - nothing changes
   * - IDLE or BUSY
     - OKAY
     - none, no wait state

An ERROR takes two cycles. ``ahb_hresp`` is high in both, with
``ahb_hreadyout`` low in the first and high in the second.

``ahb_hrdata`` holds the data of the last read that completed with OKAY. It
keeps that value through writes, errors, idle cycles and both resets, and it is
unknown until the first such read.

Registers
=========

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 14 8 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``INFO``
     - RO
     - 0x0000_1010
     - build parameters
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0600
     - loop enable and gains
   * - 0x008
     - ``W_NOM``
     - RW
     - 0x00DE_9BD3
     - nominal ``w``
   * - 0x00C
     - ``W_MIN``
     - RW
     - 0x00C0_0000
     - lower bound of ``w``
   * - 0x010
     - ``W_MAX``
     - RW
     - 0x00FF_FFFF
     - upper bound of ``w``
   * - 0x014
     - ``PHS_SCALE``
     - RW
     - ``PHASES`` x 1.15 x 512, rounded (0x0000_24CD at ``PHASES`` = 16)
     - phase index scale
   * - 0x018
     - ``COMMIT``
     - WO
     - 0
     - commit of the shadow banks
   * - 0x01C
     - ``LOCK_THRESH``
     - RW
     - 0x0002_0000
     - lock threshold
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - lock and limit status
   * - 0x024
     - ``W_CUR``
     - RO
     - 0x00DE_9BD3
     - current ``w``
   * - 0x028
     - ``BLOCKS``
     - RO
     - 0
     - valid block count
   * - 0x02C
     - ``LOCK_LEVEL``
     - RO
     - 0
     - averaged lock level
   * - 0x100 + 4r
     - ``COEF[r]``
     - WO
     - not reset
     - interpolator row ``r``, ``r`` = 0 to 63
   * - 0x200 + 4q
     - ``BE_TAP[q]``
     - WO
     - not reset
     - band-edge tap ``q``, ``q`` = 0 to 3

Every other address is unmapped. The reset values of ``INFO`` and ``PHS_SCALE``
follow from ``PHASES`` = 16, and that of ``W_CUR`` from the reset value of
``W_NOM``.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 14 8 14 10 12 42

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``INFO``
     - 6:0
     - ``PHASES``
     - RO
     - 16
     - coefficient phases per row bank
   * - ``INFO``
     - 12:8
     - tile count
     - RO
     - 16
     - number of tiles
   * - ``CTRL``
     - 0
     - ``LOOP_EN``
     - RW
     - 0
     - closes the timing loop
   * - ``CTRL``
     - 12:8
     - ``KP``
     - RW
     - 6
     - proportional gain as a right shift, 0 to 31
   * - ``CTRL``
     - 20:16
     - ``KI``
     - RW
     - 0
     - integral gain as a right shift, 0 to 31
   * - ``W_NOM``
     - 23:0
     - ``W_NOM``
     - RW
     - 0xDE9BD3
     - nominal ``w`` (1/1.15), bits 23:22 fixed at 1
   * - ``W_MIN``
     - 23:0
     - ``W_MIN``
     - RW
     - 0xC00000
     - lower clamp of ``w``, bits 23:22 fixed at 1
   * - ``W_MAX``
     - 23:0
     - ``W_MAX``
     - RW
     - 0xFFFFFF
     - upper clamp of ``w``, bits 23:22 fixed at 1
   * - ``PHS_SCALE``
     - 15:0
     - ``PHS_SCALE``
     - RW
     - ``PHASES`` x 1.15 x 512, rounded (0x24CD at ``PHASES`` = 16)
     - ``PHASES`` times ``1/W_NOM`` in U7.9, drives ``phs_scale`` of the tiles
   * - ``COMMIT``
     - 0
     - ``COMMIT``
     - WO
     - 0
     - writing 1 issues a commit
   * - ``LOCK_THRESH``
     - 31:0
     - ``LOCK_THRESH``
     - RW
     - 0x0002_0000
     - ``LOCKED`` is set while ``LOCK_LEVEL`` is above this value (signed)
   * - ``STATUS``
     - 0
     - ``LOCKED``
     - RO
     - 0
     - ``LOCK_LEVEL`` above ``LOCK_THRESH``
   * - ``STATUS``
     - 1
     -
     - RO
     - 0
     - ``w`` at ``W_MIN``
   * - ``STATUS``
     - 2
     -
     - RO
     - 0
     - ``w`` at ``W_MAX``
   * - ``STATUS``
     - 19:16
     - ``g``
     - RO
     - 0
     - polarization alignment sector
   * - ``W_CUR``
     - 23:0
     - ``w``
     - RO
     - ``W_NOM``
     - step in use by the phase accumulator
   * - ``BLOCKS``
     - 31:0
     - ``BLOCKS``
     - RO
     - 0
     - valid blocks accepted, wrapping
   * - ``LOCK_LEVEL``
     - 31:0
     - ``lock_level``
     - RO
     - 0
     - leaky average of the rotated sum's real part, signed
   * - ``COEF[r]``
     - 31:0
     - ``h_0`` to ``h_3``
     - WO
     - not reset
     - tap ``q`` of row ``r`` in bits ``8q+7:8q``, Q1.6
   * - ``BE_TAP[q]``
     - 15:0
     - ``bR_q``, ``bI_q``
     - WO
     - not reset
     - real part in bits 7:0, imaginary part in bits 15:8

With ``LOOP_EN`` low, ``w`` equals ``W_NOM`` in each cycle and is not clamped.
With ``LOOP_EN`` high, ``w`` is clamped to ``W_MIN`` and ``W_MAX``, and
``W_MAX`` wins when ``W_MIN`` is above it (Maupin-TR specification, section
Loop filter).

Configuration banks
===================

Every tile holds a shadow and an active copy of the coefficient rows and of
the band-edge taps. A word write to ``COEF[r]`` or ``BE_TAP[q]`` places the
value on the write bus, which reaches the shadow copy in all sixteen tiles.
Writing 1 to
``COMMIT`` copies every shadow row and tap to the active copy.

The commit travels down the pipeline as a token of its own, whether or not
blocks follow. If the commit is in the input stage of the write bus in cycle
``x``, the blocks on ``smp_*`` up to cycle ``x-1`` use the old rows and taps
and the blocks from cycle ``x`` on use the new ones, in all tiles alike. Seen
from the AHB side, a block sampled before the address phase of the ``COMMIT``
write uses the old banks and a block sampled after the transfer completes uses
the new ones. A block sampled between the two can use either.

A compute reset during a commit can leave the new band-edge taps with the old
rows, because the taps switch two cycles ahead of the rows (Maupin-TR
specification, section Configuration path). After such a reset, software
repeats the row writes that were in flight and writes ``COMMIT`` again.

Requests that meet
==================

.. list-table:: Outcome where requests meet on one address or resource
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AHB transfer while ``rst_n`` is low and ``hresetn`` high
     - ERROR, nothing changes. Around the release of ``rst_n`` see Resets.
   * - AHB transfer while ``hresetn`` is low
     - the slave ignores the bus, with ``ahb_hreadyout`` high and
       ``ahb_hresp`` OKAY
   * - byte or halfword write to ``COEF[r]`` or ``BE_TAP[q]``
     - ERROR, nothing is placed on the write bus and the shadow copy is
       unchanged
   * - byte or halfword read of ``COEF[r]`` or ``BE_TAP[q]``
     - OKAY, reads 0
   * - row or tap write while blocks flow
     - only the shadow copy changes, so symbols are unaffected until the next
       commit
   * - commit while blocks flow
     - applied between two blocks as given in Configuration banks
   * - commit while ``smp_valid`` is low
     - the token still reaches the tiles, so the first block that follows
       uses the new banks
   * - commit issued after a row or tap write
     - the commit includes the write, because the slave accepts the commit
       only after the write has completed and the write bus keeps the order
   * - two writes to one row or tap
     - the later write is in the shadow copy. A commit between them makes the
       first value active.
   * - write after a commit, before samples resume
     - the commit has taken effect, so the resumed blocks use the committed
       values and the new write waits in the shadow copy for the next commit
   * - write to ``COEF[r]`` with ``r`` from ``PHASES`` to 63
     - OKAY, no effect
   * - write to ``CTRL``, ``W_NOM``, ``W_MIN``, ``W_MAX`` or ``LOCK_THRESH``
       while blocks flow
     - takes effect in the ``clk`` cycle in which the compute side performs
       it. Which hub update sees it first is free within the transfer.
   * - write to ``PHS_SCALE`` while blocks flow
     - ``phs_scale`` is a static tile input, so a block that is in the
       pipeline during the change can use either value
   * - read of ``STATUS``, ``W_CUR``, ``BLOCKS`` or ``LOCK_LEVEL`` while the
       loop updates it
     - returns the register as it stood in the one ``clk`` cycle in which the
       compute side performed the read. The hub update that it reflects is
       free within the transfer.
   * - ``rst_n`` and ``hresetn`` together
     - the transfer in progress is abandoned and every register except the
       coefficient and tap banks returns to its reset value

Resets
======

``rst_n`` resets the compute domain. It asserts asynchronously at a two-stage
synchronizer, which releases it synchronously, and a capture register behind
the synchronizer takes both edges on one ``clk`` edge. Every register of the
compute reset in the top, the input and output stages and beside each tile
copies that capture register, so all of them assert and release in the same
cycle. ``hresetn`` resets the fabric side of the slave and is used directly as a
synchronous reset. In ``scan_mode`` the ``rst_n`` synchronizer is bypassed.

.. list-table:: Reset lengths and release
   :header-rows: 1
   :widths: 12 28 60

   * - Reset
     - Minimum low time
     - First accepted after release
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``hclk`` cycles, whichever is longer, with both
       clocks running
     - the block on ``smp_*`` at the fifth rising ``clk`` edge after
       ``rst_n`` rises. An AHB transfer whose address phase is sampled at the
       fifth or a later rising ``hclk`` edge is performed. One sampled at the
       first, second or third edge gets ERROR, and one sampled at the fourth
       can get either. These counts hold at the nominal periods. At other
       periods a transfer sampled at the first or second rising ``hclk`` edge
       after the rise, or within 3 ``clk`` cycles and 1 ``hclk`` cycle of it,
       gets ERROR, and one sampled later than 4 ``clk`` cycles and 3 ``hclk``
       cycles after it is performed.
   * - ``hresetn``
     - 4 ``hclk`` cycles and 4 ``clk`` cycles, whichever is longer, with both
       clocks running
     - an AHB transfer in the first cycle after ``hresetn`` rises

.. list-table:: State cleared by each reset
   :header-rows: 1
   :widths: 60 20 20

   * - State
     - ``rst_n``
     - ``hresetn``
   * - valid flags, the write bus and the commit tokens
     - cleared
     - kept
   * - ``psi`` (to 0), ``w``, ``integ``, ``prop``, ``dd``, ``g``,
       ``lock_level``, ``BLOCKS``
     - cleared
     - kept
   * - sample history (to zero)
     - cleared
     - kept
   * - RW registers (to their reset values)
     - cleared
     - kept
   * - compute-side request synchronizer and acknowledge
     - cleared
     - kept
   * - slave state, request flop, fabric-side acknowledge synchronizer
     - kept
     - cleared
   * - coefficient rows and band-edge taps, shadow and active
     - kept
     - kept
   * - held address, write data and read data
     - kept
     - kept
   * - ``sym_data``
     - kept
     - kept

From the first rising ``hclk`` edge that samples ``hresetn`` low,
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. The compute side sees
``rst_n`` within two ``clk`` cycles and the fabric side within two ``clk``
cycles and three ``hclk`` cycles.

.. list-table:: Outcome of a reset during a transfer
   :header-rows: 1
   :widths: 28 36 36

   * - Phase when the reset asserts
     - ``hresetn`` alone
     - ``rst_n`` alone
   * - address phase accepted, request not yet raised
     - abandoned, nothing written
     - ERROR, nothing written
   * - request raised, not yet seen by the compute side
     - the compute side performs the access with the held address and data,
       or not at all, and never with another address or value
     - ERROR, nothing written
   * - access performed, acknowledge not yet seen by the fabric side
     - a write has taken effect and the fabric side never sees it complete
     - ERROR. A row or tap write has reached its shadow bank in all tiles or
       in none, the taps two cycles ahead of the rows (Maupin-TR
       specification, section Configuration path), and a register write is
       undone by the reset.
   * - acknowledge seen
     - completed
     - completes with OKAY, and a read returns the held data

Scan
====

Every flip-flop is a scan flip-flop with a synchronous reset or none, except
the two flip-flops of the ``rst_n`` synchronizer. ``scan_en`` holds all clock
gates open, and ``scan_mode`` makes ``rst_n`` drive the compute reset directly.
Both clocks run at 10 ns in shift mode. No chain ends on the first stage of a
synchronizer.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 25 75

   * - Chain
     - Registers
   * - 0 to 15
     - chain ``j`` passes through the chain inside tile ``j``
   * - 16
     - registers of the top on ``clk``
   * - 17
     - registers of the top on ``hclk``

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The chains exist only
after the flow has stitched them, because ``scan_out`` is tied low in RTL.

Tile interface
==============

``tr_tile`` is hardened once and placed sixteen times as ``g_tile[j].u_tile``,
with ``tile_index`` strapped to ``j mod 8``. Its clock comes from
``g_tile[j].u_clock_gate`` in the spine.

.. list-table:: Ports of ``tr_tile``
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - gated compute clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``win_valid``
     - in
     - 1
     - window carries a block
   * - ``win_data``
     - in
     - 84
     - window sample ``m`` (0 to 6) in bits ``12m+11:12m``, I in
       ``12m+5:12m``, Q in ``12m+11:12m+6``
   * - ``phs_base``
     - in
     - 24
     - ``psi`` of the block
   * - ``phs_step``
     - in
     - 24
     - ``w`` of the block
   * - ``phs_scale``
     - in
     - 16
     - U7.9, static
   * - ``tile_index``
     - in
     - 3
     - ``t``, strapped
   * - ``cfg_wr_en``
     - in
     - 1
     - write on the configuration bus
   * - ``cfg_wr_addr``
     - in
     - 7
     - 0 to 63 coefficient row, 64 to 67 band-edge tap
   * - ``cfg_wr_data``
     - in
     - 32
     - row or tap value, laid out as in ``COEF[r]`` and ``BE_TAP[q]``
   * - ``cfg_commit``
     - in
     - 1
     - commit, only in a cycle with ``cfg_wr_en`` low
   * - ``sym_valid``
     - out
     - 4
     - slot valid
   * - ``sym_data``
     - out
     - 64
     - slot ``s`` in bits ``16s+15:16s``, I in ``16s+7:16s``, Q in
       ``16s+15:16s+8``
   * - ``ted_valid``
     - out
     - 1
     - detector sum valid
   * - ``ted_sum``
     - out
     - 40
     - real part in bits 19:0, imaginary part in bits 39:20
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 1
     - chain input
   * - ``scan_out``
     - out
     - 1
     - chain output, tied low in RTL

Cycles are counted on the tile clock. Inputs on the ports in cycle ``k`` are
in the T1 registers in cycle ``k+1``. ``ted_valid`` and ``ted_sum`` are on the
ports in cycle ``k+7`` and ``sym_valid`` and ``sym_data`` in cycle ``k+6``.
Every output comes straight from a register. The data of a slot and
``ted_sum`` load only when their valid is 1 and hold their last value
otherwise. Data registers have no reset. Valid flags, commit tokens and the
write-enable pipeline bits are reset synchronously by ``rst_n``.

A write or commit in the T1 register in cycle ``k`` changes the band-edge taps
at the end of cycle ``k`` and the coefficient rows at the end of cycle ``k+2``.
A block that reaches T1 together with a commit uses the old taps and rows, and
a block that reaches T1 later uses the new ones. The clock gate stops the tile
clock only after ``sym_valid`` and ``ted_valid`` have been cleared and after a
commit has reached the row bank.
