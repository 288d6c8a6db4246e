pordenone-adm interface
=======================

This manual gives what is seen at the ports and in the registers of ``adm``.
Frame formats, timing rules and packet formats are in the specification.

Ports
-----

Every input is driven by ``sg13g2_buf_2`` and every output drives 20 fF. No
combinational path runs from an input to an output.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     -
     - north
     - core clock, 115 MHz
   * - ``clk_up``
     - in
     -
     - north
     - upstream word clock, 61.44 MHz
   * - ``clk_dn``
     - in
     -
     - north
     - downstream word clock, 30.72 MHz
   * - ``clk_tst``
     - in
     -
     - north
     - test clock, 100 MHz
   * - ``rst_core_n``, ``rst_up_n``, ``rst_dn_n``, ``rst_tst_n``
     - in
     - async
     - north
     - resets, active low
   * - ``up_rx_data[31:0]``, ``up_rx_k[3:0]``
     - in
     - ``clk_up``
     - west
     - upstream RX word and K flags
   * - ``up_tx_data[31:0]``, ``up_tx_k[3:0]``
     - out
     - ``clk_up``
     - west
     - upstream TX word and K flags
   * - ``dn_rx_data[31:0]``, ``dn_rx_k[3:0]``
     - in
     - ``clk_dn``
     - east
     - downstream RX word and K flags
   * - ``dn_tx_data[31:0]``, ``dn_tx_k[3:0]``
     - out
     - ``clk_dn``
     - east
     - downstream TX word and K flags
   * - ``loc_dl_tdata[31:0]``, ``loc_dl_tdest[4:0]``, ``loc_dl_tlast``, ``loc_dl_tvalid``
     - out
     - ``clk_core``
     - south
     - dropped samples to the local radio
   * - ``loc_dl_tready``
     - in
     - ``clk_core``
     - south
     -
   * - ``loc_ul_tdata[31:0]``, ``loc_ul_tdest[4:0]``, ``loc_ul_tlast``, ``loc_ul_tvalid``
     - in
     - ``clk_core``
     - south
     - local uplink samples
   * - ``loc_ul_tready``
     - out
     - ``clk_core``
     - south
     -
   * - ``tst_mode``, ``tst_se``
     - in
     - static
     - north
     - test mode and scan enable
   * - ``tst_si[15:0]``
     - in
     - ``shift_clk{g}``
     - north
     - scan inputs, chain 4g+i on ``shift_clk{g}``
   * - ``tst_so[15:0]``
     - out
     - ``shift_clk{g}``
     - north
     - scan outputs, 0 in the RTL
   * - ``tst_phase[1:0]``
     - out
     - ``clk_tst``
     - north
     - shift-clock divider state
   * - ``tst_mbist_start``
     - in
     - async
     - north
     - a rising edge starts an MBIST session
   * - ``tst_mbist_done``, ``tst_mbist_fail``
     - out
     - ``clk_core``
     - north
     - MBIST result

Port behaviour in reset
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - while the logic behind it is in reset or not started
   * - ``up_tx_*``, ``dn_tx_*``
     - ``32'h0`` and no K flags
   * - ``up_rx_*``, ``dn_rx_*``
     - ignored, and after the release of the port's reset up to the fifth rising edge of its word clock (specification, section Resets)
   * - ``loc_dl_tvalid``
     - 0
   * - ``loc_ul_tready``
     - 0
   * - ``tst_mbist_done``, ``tst_mbist_fail``
     - 0

Registers
---------

Registers are 16 bits wide and are reached only through configuration packets
at hop 0. ``READ_REG`` returns the value in an ``ACK_READ``. Writes take effect
when the packet has been checked. A counter saturates at 0xFFFF, and any write
to it clears it. A flag register is cleared bit by bit by writing 1. Bits not
listed read 0 and must be written 0. Any other address in 0x000 to 0x0FF, and
a carrier address at or above ``NUM_CARRIERS``, is outside the map.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0xADD0
     - block identifier
   * - 0x001
     - ``VS_RANGE``
     - RW
     - 0x3F10
     - [13:8] ``VS_LAST``, [5:0] ``VS_FIRST``; the vendor range, 16 to 63 at reset. ``VS_FIRST`` below 16 reads as 16 and ``VS_LAST`` below ``VS_FIRST`` disables the range
   * - 0x002
     - ``DL_DELAY``
     - RW
     - 4
     - [3:0] downstream TX timing after the upstream RX core frame, in core cycles; taken when the downstream TX framer starts
   * - 0x003
     - ``DN_RX_OFFSET``
     - RW
     - 0
     - [3:0] core-frame cycle at which a downstream frame is read
   * - 0x004
     - ``UL_OFFSET``
     - RW
     - 0
     - [7:0] upstream TX frame numbering behind upstream RX, in basic frames
   * - 0x005 to 0x008
     - ``DL_COPY0`` to ``DL_COPY3``
     - RW
     - 0
     - subchannels copied from upstream to downstream; bit i of ``DL_COPYn`` is subchannel 16n+i
   * - 0x009 to 0x00C
     - ``UL_COPY0`` to ``UL_COPY3``
     - RW
     - 0
     - subchannels copied from downstream to upstream, the same layout
   * - 0x00D
     - ``STATUS``
     - RO
     -
     - [0] upstream in sync, [1] downstream in sync, [2] active downlink bank, [3] active uplink bank, [4] tables busy, [5] commit pending (a commit accepted whose swaps and copies are not yet complete)
   * - 0x00E
     - ``CRC_ERRORS``
     - counter
     - 0
     - packets dropped for a bad CRC, an unknown operation or a loss of sync, from either port, or a packet from downstream that is not an acknowledgement
   * - 0x00F
     - ``TDEST_DROPS``
     - counter
     - 0
     - local uplink samples whose ``tdest`` names no enabled carrier
   * - 0x010
     - ``FWD_DROPS``
     - counter
     - 0
     - packets for another hop dropped because the forward buffer was full
   * - 0x011
     - ``ACK_DROPS``
     - counter
     - 0
     - acknowledgements dropped because the queue was full
   * - 0x012
     - ``DN_MISSED``
     - counter
     - 0
     - core frames without a downstream frame while the downstream port was in sync; the first core frame after the port enters sync may count one
   * - 0x013
     - ``DN_TX_FILL``
     - RO
     - 0
     - [5:0] ``clk_dn`` cycles from the last upstream hyperframe mark to the start of the downstream TX port half, 63 when none was seen
   * - 0x014
     - ``DN_RX_ARRIVAL``
     - RO
     - 0
     - [4:0] core-frame cycle at which the eighth word of the last downstream frame became visible; an arrival in the cycle that starts the frame's read is not recorded
   * - 0x015
     - ``SWAP_HFN``
     - RO
     - 0
     - [7:0] target HFN of the last accepted commit
   * - 0x016
     - ``FIFO_SLIPS``
     - W1C
     - 0
     - [0] upstream RX, [1] downstream RX, [2] upstream TX, [3] downstream TX; a word dropped because the port FIFO was full (release 1.1; outside the map in release 1.0)
   * - 0x020 + c
     - ``CARRIER_CFG``
     - RW
     - 0
     - [15] enable, [8:0] base
   * - 0x040 + c
     - ``CARRIER_SIZE``
     - RW
     - 0
     - [9:0] region size in samples, 0 to 512
   * - 0x060 + c
     - ``CARRIER_FLAGS``
     - W1C
     - 0
     - [0] ``drop_overflow``, [1] ``drain_late``, [2] ``local_overflow``, [3] ``local_underflow``
   * - 0x100 to 0x1FF
     - downlink table
     - WO
     - 0
     - shadow bank entry ``{s, f}``, through ``WRITE_TABLE`` only
   * - 0x200 to 0x2FF
     - uplink table
     - WO
     - 0
     - shadow bank entry ``{s, f}``, through ``WRITE_TABLE`` only

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - slot write and framer read on one realignment bank in one cycle
     - the write waits one cycle; no slot is lost (specification, downlink bank schedule)
   * - downstream slot write and ``ul_remap`` read on one uplink bank
     - cannot happen; banks alternate by cycle parity
   * - slot engine and AXI side on a drop or local uplink bank
     - cannot happen; each owns one bank for a whole period
   * - table write during the clear, a pending commit or the catch-up copy
     - not applied; acknowledged busy
   * - second commit before the first completes
     - not applied; acknowledged busy
   * - two packets for other hops in one hyperframe
     - the second is dropped and counted in ``FWD_DROPS`` unless the first has left
   * - own and downstream acknowledgements complete in one cycle
     - own first
   * - acknowledgement queue full
     - the new acknowledgement is dropped and counted in ``ACK_DROPS``
   * - drop region full
     - slot discarded, ``drop_overflow`` set
   * - drain not finished at the next period start
     - rest of the drain abandoned, ``drain_late`` set for the carrier being sent and those after it
   * - local region full
     - sample discarded, ``local_overflow`` set, ``tready`` stays high
   * - local region empty when an uplink entry needs a sample
     - 0 sent, ``local_underflow`` set
   * - ``loc_dl_tready`` low
     - the sample is held; the drain continues when it rises
   * - ``tdest`` at or above ``NUM_CARRIERS``, or a disabled carrier
     - sample dropped, ``TDEST_DROPS`` counted, ``tready`` stays high
   * - two upstream slots of one frame to one downstream slot
     - the even upstream slot is sent
   * - ``FIFO_SLIPS`` clear and a slip of the same FIFO in one cycle
     - the bit stays set
   * - reset of either half of a port FIFO
     - no ``FIFO_SLIPS`` bit is set by it; words dropped in the clear are not slips
   * - register write and a read of it in one packet sequence
     - packets are applied in arrival order
   * - word written to a full port FIFO
     - the word is lost and, in release 1.1, the FIFO's bit of ``FIFO_SLIPS`` is set; the deframers and TX ports recover as the specification gives under Full FIFOs
