reg_port registers (0x0000 to 0x00FF)
-------------------------------------

These registers are in the host domain and are answered in the host cycle
after the access is accepted, whatever the state of the core.

.. table:: reg_port registers

   =======  =======  ======  ==========  ==============================================
   Address  Name     Access  Reset       Fields
   =======  =======  ======  ==========  ==============================================
   0x0000   ID       R       0x47545357  identification
   0x0004   STATUS   R       0x00000000  [0] core_stop_req, [1] core_stop_ack,
                                         [2] core in reset, [3] stop request passed to
                                         the core
   0x0008   SCRATCH  RW      0x00000000  free for software
   =======  =======  ======  ==========  ==============================================

A write to ID or STATUS and any access to another address in the window
answer reg_err and change nothing. STATUS bit 2 follows core_rst_n through a
synchronizer that never misses a pulse. It rises at the second or third host
clock edge after core_rst_n falls and falls at the fifth or sixth host clock
edge after core_rst_n rises.

Access against core stop
~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Core access against core_stop_req

   ==============================================  ===================================================
   Case                                            Outcome
   ==============================================  ===================================================
   access accepted before core_stop_req rose       completes normally; STATUS bit 3 rises only after
                                                   its handshake has closed
   access accepted in or after the first cycle     reg_err in the next host cycle, nothing crosses
   of core_stop_req, until core_stop_ack has       to the core
   fallen
   access waiting for the previous handshake to    reg_err, nothing crosses to the core
   close when core_stop_req rises
   access in the first cycle after core_stop_ack   carried out normally
   has fallen
   ==============================================  ===================================================

The core clock may be stopped only while core_stop_req and core_stop_ack are
both high. It must run again after core_stop_req falls, because core_stop_ack
falls only once the core has seen the request fall.

Access against reset
~~~~~~~~~~~~~~~~~~~~

.. table:: Core access against core and host reset

   ================================================  ==================================================
   Case                                              Outcome
   ================================================  ==================================================
   core access while STATUS bit 2 is 1               reg_err in the next host cycle, nothing crosses
   core access outstanding when STATUS bit 2 rises   reg_err, hc_req is lowered, and a write is not
                                                     carried out if core_rst_n was low for at least
                                                     four host cycles
   core access in the four host cycles after STATUS  waits, then is carried out normally
   bit 2 falls or after the host reset ends
   access while host_rst_n is asserted               not accepted, no reg_ack
   access outstanding when host_rst_n is asserted    lost, no reg_ack; a write that has crossed is
                                                     carried out in the core
   local access in the first cycle after the host    answered normally
   reset ends
   ================================================  ==================================================

A read that is answered in the cycles between core_rst_n falling and STATUS
bit 2 rising gets reg_err or the value read, never cleared data.

core_rst_n must be held low for at least four host cycles (80 ns). A shorter
pulse is still reported in STATUS and answers the outstanding access with
reg_err, but the core may then carry out that access after it leaves reset.
