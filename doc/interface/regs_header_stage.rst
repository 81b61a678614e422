header_stage registers (0x1000 to 0x1FFF)
-----------------------------------------

.. table:: header_stage registers

   ================  =============  ======  ===========  ===============================================
   Address           Name           Access  Reset        Fields
   ================  =============  ======  ===========  ===============================================
   0x1000 + 4p       PORT_CONFIG_p  RW      0x00010003   [1:0] port state: 0 disabled, 1 blocking,
                                                         2 learning, 3 forwarding

                                                         [6:4] default priority of untagged frames

                                                         [27:16] PVID
   0x1100 + 4i       VLAN_ENTRY_i   RW      see below    [11:0] VID

                                                         [21:16] member set, bit p for port p

                                                         [31] valid
   ================  =============  ======  ===========  ===============================================

Port p runs from 0 to 5 and VLAN table entry i from 0 to 15. VLAN_ENTRY_0
resets to 0x803F0001 (VID 1, every port a member, valid), and the other
entries reset to 0. Unused bits read as 0. Any other address of the window
answers reg_err and changes nothing.

The index i of the entry that matches a frame's VID is the VLAN index that
the FDB keys on. Two valid entries with the same VID are allowed, and the one
with the lower index is used.

Register access against the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write takes effect at the clock edge that raises cfg_ack, and a read returns
the value of the cycle before it. The pipeline reads these registers in
different cycles, so a frame that is in the pipeline during a write can see
the old value in an early cycle and the new value in a later one.

.. table:: Accesses that meet the pipeline

   =============================  ====================================================
   Access                         Outcome
   =============================  ====================================================
   write of PORT_CONFIG_p         the PVID and default priority are used in cycle
                                  -2, the source port state in cycle 3 and the
                                  egress port states in cycle 4, each with the value
                                  of that cycle
   write of VLAN_ENTRY_i          the match in cycle 0 uses the VID and valid bit of
                                  that cycle, and cycle 1 the member set
   change of the VID or member    FDB entries keyed on index i stay and keep their
   set of a used entry            port maps, so they are deleted by the host where the
                                  VLAN changes meaning
   =============================  ====================================================
