tx_select registers (0x5000 to 0x5FFF)
--------------------------------------

.. table:: tx_select registers

   ======================  =================  ======  ==========  =============================================
   Address                 Name               Access  Reset       Fields
   ======================  =================  ======  ==========  =============================================
   0x5000                  TIME_LOW           R       0           [31:0] time in ns, bits 31 to 0; the read
                                                                  also copies bits 63 to 32 into TIME_HIGH
   0x5004                  TIME_HIGH          R       0           [31:0] time bits 63 to 32 as copied by the
                                                                  last read of TIME_LOW
   0x5008                  TIME_SET_LOW       RW      0           [31:0] low half of the time to be set
   0x500C                  TIME_SET_HIGH      W                   [31:0] a write sets the time to this value
                                                                  and TIME_SET_LOW, and clears the fraction
   0x5010                  TIME_INCREMENT     RW      0x000C0000  [23:16] ns, [15:0] fraction in 1/65536 ns,
                                                                  added to the time in every core cycle
   0x5020 + 4c             MAX_SDU_c          RW      1522        [10:0] longest frame of class c in bytes,
                                                                  DA through FCS
   0x5100 + 0x20p          GATE_ENABLE_p      RW      0           [0] list of port p enabled
   0x5104 + 0x20p          LIST_LENGTH_p      RW      1           [5:0] number of entries, 1 to 32
   0x5108 + 0x20p          BASE_TIME_LOW_p    RW      0           [31:0] base time in ns, bits 31 to 0
   0x510C + 0x20p          BASE_TIME_HIGH_p   RW      0           [31:0] base time in ns, bits 63 to 32
   0x5110 + 0x20p          GATE_STATUS_p      R       0x00FF0000  [1:0] state (0 disabled, 1 pending,
                                                                  2 running), [12:8] current entry,
                                                                  [23:16] current gate states
   0x5114 + 0x20p          TIME_LEFT_p        R       0           [31:0] time left in the current entry in
                                                                  ns, signed, negative while the next entry
                                                                  is late
   0x5800 + 4(32p + i)     GCL_p_i            RW      none        [31:24] gate states, [23:0] interval in ns
   ======================  =================  ======  ==========  =============================================

Class c runs from 0 to 7, port p from 0 to 5 and entry i from 0 to 31. The
list entries are held in an SRAM and are not cleared by reset, so a list must
be written before it is enabled.

The following accesses answer reg_err and change nothing: a write to a
read-only register, a read of TIME_SET_HIGH, a write to LIST_LENGTH of a value
outside 1 to 32, a write to LIST_LENGTH, BASE_TIME_LOW or BASE_TIME_HIGH while
GATE_ENABLE of that port is 1, and any access to an unused address, including
0x5B00 to 0x5FFF. Writing 1 to GATE_ENABLE of an enabled list leaves the list
as it is. Writing 0 disables the list at once and opens every gate.

A write to MAX_SDU_c is used by the gate check three cycles later. A write to
TIME_INCREMENT is used from the next cycle. The time is set in the cycle that
the write of TIME_SET_HIGH is taken. Pending lists compare against the new
time from the second cycle after the set, and running lists are not moved.

List write against the list engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list engine has priority on the SRAM, and a host read or write of a list
entry waits for a cycle that no port needs. A write is acknowledged when it
is granted and is in the SRAM from the next cycle. An access that finds no
free cycle within 48 core cycles answers reg_err after the unit time-out and
changes nothing. The next access is served normally.

.. table:: Host write to an entry of a running list

   ======================================================  ==================================================
   Entry written                                           Outcome
   ======================================================  ==================================================
   current entry of the port                               the entry runs on with its old value, and the new
                                                           value is used when the list comes round to it
   entry already prefetched as the next one                the old value is used for the coming change, the
                                                           new value in the following rounds
   any other entry                                         the new value is used when the list reaches it
   the entry after the current one, within 10 core         order free: the old or the new value is used for
   cycles after an entry change                            the coming change
   ======================================================  ==================================================

A host read of a list entry returns the SRAM contents, which include every
write acknowledged before it. A write to an entry at or beyond LIST_LENGTH is
kept and used once the list is made longer.
