csr registers (0x0100 to 0x0FFF)
--------------------------------

These registers are in the core and are read through the register crossing.
All are read-only, and a write to any of them answers reg_err.

.. table:: csr registers

   =====================  ============  ======  =====  ==========================================
   Address                Name          Access  Reset  Fields
   =====================  ============  ======  =====  ==========================================
   0x0100                 PORT_STATUS   R       0      [5:0] rx_up of ports 0 to 5, [13:8] tx_up
                                                       of ports 0 to 5
   0x0200 + 0x20e + 4p    COUNT_e_p     R       0      [31:0] count of event e on port p
   =====================  ============  ======  =====  ==========================================

Port p runs from 0 to 5 and event e from 0 to 5. Offsets 0x18 and 0x1C of each
event block, and every other address in the window, answer reg_err.

.. table:: Counted events

   ===  ===========  ==============  =====================================================
   e    Name         Input           Event
   ===  ===========  ==============  =====================================================
   0    RX_GOOD      ev_rx_good      frame received with good status
   1    RX_BAD       ev_rx_bad       frame received with bad status
   2    TX_FRAME     ev_tx_frame     frame transmitted
   3    TX_ABORT     ev_tx_abort     frame cut short with an inverted FCS
   4    DROP_FILTER  ev_drop_filter  frame dropped by filtering or PSFP
   5    DROP_BUFFER  ev_drop_buffer  frame dropped for lack of buffer or by the queue cap
   ===  ===========  ==============  =====================================================

Each counter adds one for every core cycle in which its input is high, wraps
from 0xFFFFFFFF to 0, and is cleared only by the core reset.

Counter read against increment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counter is read in the second core cycle after csr has taken the request
from the crossing. The read returns the count of events up to the cycle before
that read cycle. An event in the read cycle itself is counted and appears in
the next read, so no event is lost or counted twice between two reads.

Unit accesses
~~~~~~~~~~~~~

csr passes accesses to 0x1000 to 0x3FFF to header_stage, 0x4000 to 0x4FFF to
queue_manager and 0x5000 to 0x5FFF to tx_select, with the full address. A
unit's error answer becomes reg_err. A unit that has not answered within 64
core cycles is released and the access answers reg_err. Addresses from 0x6000
up answer reg_err.
