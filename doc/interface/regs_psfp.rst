psfp registers (0x3000 to 0x3FFF)
---------------------------------

Each stream s, from 0 to NUM_STREAMS - 1, has eight register addresses from
0x3000 + 32s, and six of them are used.

.. table:: psfp registers

   ================  ================  ======  ==========  ================================================
   Address           Name              Access  Reset       Fields
   ================  ================  ======  ==========  ================================================
   0x3000 + 32s      STREAM_CONFIG_s   RW      0x000105F2  [10:0] maximum SDU in bytes, DA through FCS

                                                           [16] gate open

                                                           [20] internal priority value enabled

                                                           [26:24] internal priority value

                                                           [31] meter enabled
   0x3004 + 32s      METER_RATE_s      RW      0           [15:0] tokens added per refill round, in
                                                           1/256 byte
   0x3008 + 32s      METER_BURST_s     RW      0           [15:0] burst size in bytes
   0x300C + 32s      METER_TOKENS_s    RW      0           [24:0] token count in 1/256 byte, two's
                                                           complement, read sign-extended to 32 bits
   0x3010 + 32s      FRAMES_PASSED_s   R       0           [31:0] frames passed, wrapping
   0x3014 + 32s      FRAMES_DROPPED_s  R       0           [31:0] frames dropped, wrapping
   0x3800            STREAM_COUNT      R       fixed       [5:0] NUM_STREAMS, the number of streams
   ================  ================  ======  ==========  ================================================

Unused bits read as 0. A write to a read-only register, an address of a
stream at or above NUM_STREAMS, and any other address of the window answer
reg_err and change nothing.

A refill round is 64 core cycles (768 ns), so a rate of R is R x 40.69
kbit/s, and 100 Mbit/s is a rate of 2458. The token count saturates at the
burst size on refill. A frame end charges the frame length in bytes (end_bytes)
and may take the count below 0. A frame passes only while the count is not
negative and each port has at most one frame between verdict and charge, so
the count stays above -12,282 bytes (six frames of 2,047 bytes) unless the
host writes a lower value.

Register access against refill and charge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stream s is refilled in slot s of the 64-slot round, and frame ends are
charged and counted in the slots from NUM_STREAMS to 62, one per slot. Each
update takes its stream in its slot, reads it in the next cycle and writes
the result at the end of the cycle after. A host write is accepted in one
cycle and lands at the end of the next. It is not accepted while a refill of
its stream is taken or an update of its stream is in its read cycle, and
frame ends wait while a write waits, so a write never falls between the read
and the write of an update of its stream.

A write takes effect at the clock edge that raises cfg_ack, and a read
returns the value of the cycle before that edge. A read is acknowledged three
cycles after cfg_req, and a write within six cycles. A frame end reaches the
counters at most NUM_STREAMS + 17 cycles after end_valid while no host write
intervenes.

.. table:: Accesses that meet refill and charge

   ===================================  ============================================================
   Access                               Outcome
   ===================================  ============================================================
   write of METER_TOKENS_s              the written value replaces every earlier refill and charge,
                                        and later ones act on it
   write of METER_RATE_s,               refills, charges and verdicts after the write use the new
   METER_BURST_s or STREAM_CONFIG_s     value
   frame end waiting during a write     the write goes first and the end takes a later slot
   read of METER_TOKENS_s,              the value holds no frame end that still waits for a slot
   FRAMES_PASSED_s or                   or whose update has not written its result
   FRAMES_DROPPED_s
   ===================================  ============================================================
