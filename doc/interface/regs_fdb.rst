fdb registers (0x2000 to 0x2FFF)
--------------------------------

.. table:: fdb registers

   ================  ===========  ======  ==========  ================================================
   Address           Name         Access  Reset       Fields
   ================  ===========  ======  ==========  ================================================
   0x2000            COMMAND      RW      0           write: [2:0] command, 1 write entry, 2 read by
                                                      key, 3 read by index, 4 delete by key

                                                      read: [2:0] last command, [17:16] status of the
                                                      last command (0 done, 1 not found, 2 set full),
                                                      [31] busy
   0x2004            MAC_HIGH     RW      0           [15:0] address bytes 0 and 1 (bits 47:32)
   0x2008            MAC_LOW      RW      0           [31:0] address bytes 2 to 5 (bits 31:0)
   0x200C            ENTRY        RW      0x003F0000  [3:0] VLAN index

                                                      [13:8] port map

                                                      [21:16] stream handle

                                                      [24] static

                                                      [25] age, read only

                                                      [31] valid, read only
   0x2010            INDEX        RW      0           [7:0] set, [8] way
   0x2014            CONTROL      RW      1           [0] learning enabled
   0x2018            AGE_PERIOD   RW      190735      [19:0] aging period in units of 65,536 core
                                                      cycles, 0 stops aging
   0x201C            LEARN_FULL   RW      0           [15:0] learns not stored because both ways
                                                      were taken, saturating
   ================  ===========  ======  ==========  ================================================

Unused bits read as 0. Any other address of the window answers reg_err and
changes nothing.

A command is started by a write of COMMAND and runs in the background. Its
operands are MAC_HIGH, MAC_LOW and ENTRY, or INDEX for a read by index, and it
leaves its result in the same registers. The host polls COMMAND until busy is
0 and then reads the status.

.. table:: fdb commands

   =================  ===============================================  ==========================================
   Command            Action                                           Result
   =================  ===============================================  ==========================================
   1 write entry      writes the entry keyed by the address and VLAN   status 0 with INDEX at the entry, or
                      index into the way that holds the key, else a    status 2 with nothing written
                      free way, else (for a static entry only) a way
                      that holds a dynamic entry, and sets the age
                      flag, as a learn does
   2 read by key      looks the key up                                 status 0 with ENTRY and INDEX of the
                                                                       entry, or status 1 with valid 0
   3 read by index    reads way INDEX[8], set INDEX[7:0]               status 0 with MAC_HIGH, MAC_LOW and ENTRY
                                                                       of that place, valid showing whether it
                                                                       holds an entry
   4 delete by key    removes the entry of the key                     status 0 with INDEX at the old entry, or
                                                                       status 1
   =================  ===============================================  ==========================================

While busy is 1, a write of COMMAND, MAC_HIGH, MAC_LOW, ENTRY or INDEX answers
reg_err and changes nothing, so the operands stay as the command found them. A
write of COMMAND with a value other than 1 to 4 answers reg_err. A write
of the stream handle 63 means no stream.

Register access against the lookup, learning and aging
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commands, learns and aging steps go through one sequencer, one at a time,
each to its end. When several wait, aging is taken first, then a command,
then a learn. The sequencer uses the FDB SRAMs only in cycles in which the
header pipeline does not look up. An entry is written in one cycle into both
SRAMs of its way, and its valid, static and age flags change at the clock
edge after which a lookup reads the new data. A lookup therefore sees either
the old entry with its old flags or the new entry with its new flags.

.. table:: Accesses that meet the FDB's own use

   ===================================  ============================================================
   Access                               Outcome
   ===================================  ============================================================
   command while a learn or aging step  the command waits until the step has ended, and then sees
   runs                                 its result
   write entry of a key that learning   the command and the learn are done in order of start, and
   also stores                          the later one decides the port map; a later learn changes
                                        only the port map of a dynamic entry
   delete of a key while frames with    lookups before the flag change forward by the entry, later
   that destination are in the          ones flood
   pipeline
   write of AGE_PERIOD                  restarts the period count from 0
   write of LEARN_FULL in the cycle of  the written value is kept and the count of that cycle is
   a refused learn                      lost
   write of CONTROL[0] to 0             learns waiting or started later are dropped, a learn already
                                        running finishes
   ===================================  ============================================================
