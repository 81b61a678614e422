queue_manager registers (0x4000 to 0x4FFF)
------------------------------------------

.. table:: queue_manager registers

   ================  ==================  ======  =====  ==============================================
   Address           Name                Access  Reset  Fields
   ================  ==================  ======  =====  ==============================================
   0x4000 + 4p       CAP_PORT_p          RW      64     [7:0] cap on the queued cells of port p
   0x4020            FREE_CELLS          R       128    [7:0] cells in the free set
   0x4024            FREE_DESCRIPTORS    R       64     [6:0] queue descriptors not in use
   0x4040 + 4p       QUEUED_CELLS_p      R       0      [7:0] cells of the frames queued for port p
   0x4060 + 4p       QUEUE_STATUS_p      R       0      [7:0] bit c set while the class c queue of
                                                        port p holds a frame
   ================  ==================  ======  =====  ==============================================

Port p runs from 0 to 5. Unused bits read as 0, and a write to CAP_PORT_p
keeps bits [7:0] of the data. The following accesses answer reg_err and change
nothing: a write to a read-only register, an address that is not a multiple of
4, and any other address of the window.

A cap of 0 queues no frame for the port, while cut-through to it goes on. A
cap of 255 leaves the buffer itself as the only limit.

Register access against the relay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The address is decoded into flops in the first cycle of cfg_req and the
access is done in the second, so cfg_ack is asserted two cycles after cfg_req
rises. The registers are read and written in the cycle before cfg_ack. A read
returns the value of that cycle, so counts read under traffic are a snapshot.

.. table:: Accesses that meet the relay's own use

   ================================  ================================================
   Access                            Outcome
   ================================  ================================================
   write of CAP_PORT_p while a       the enqueue uses the old cap if it is decided in
   frame is being queued for port p  the cycle of the write, and the new cap if it is
                                     decided later
   write of CAP_PORT_p below         frames already queued stay queued, and the next
   QUEUED_CELLS_p                    frame for port p is queued once the count has
                                     fallen below the new cap by its size
   read of FREE_CELLS while cells    a granted cell is counted one cycle after its
   are granted or returned           grant, and the cells of a finished frame return
                                     one per cycle, so the value can lag by a few
                                     cycles
   read of QUEUED_CELLS_p or         changes in the cycle of the enqueue or dequeue
   QUEUE_STATUS_p under traffic
   ================================  ================================================

With no frame in the relay, FREE_CELLS reads 128, FREE_DESCRIPTORS 64 and
every QUEUED_CELLS_p 0.
