Netlist tests on the final netlist of R13
=========================================

``make netlist-checks`` ran on ``build/flow/final/barite_me.v`` of R13, the
netlist that sign-off S14 passed. It runs the scan shift through every chain,
the four-state reset simulation in Icarus on the RTL and on the netlist, and
the memory BIST over all eleven macros, once clean and once with a stuck read
bit injected in each macro in turn. Every run passed. The summary lines:

.. code-block:: text

   scan chain 0: 95 flops, inverted output, 1525 bits checked, 0 mismatches, PASS
   scan chain 1: 1364 flops, direct output, 256 bits checked, 0 mismatches, PASS
   scan chain 2: 1364 flops, direct output, 256 bits checked, 0 mismatches, PASS
   scan chain 3: 1364 flops, direct output, 256 bits checked, 0 mismatches, PASS
   scan chain 4: 1364 flops, direct output, 256 bits checked, 0 mismatches, PASS
   scan chain 5: 1364 flops, direct output, 256 bits checked, 0 mismatches, PASS
   scan chain 6: 1364 flops, direct output, 256 bits checked, 0 mismatches, PASS
   scan chain 7: 1364 flops, direct output, 256 bits checked, 0 mismatches, PASS
   scan chain 8: 1364 flops, direct output, 256 bits checked, 0 mismatches, PASS
   scan chain 9: 1364 flops, direct output, 256 bits checked, 0 mismatches, PASS
   scan chain 10: 1364 flops, direct output, 256 bits checked, 0 mismatches, PASS
   scan chain 11: 1364 flops, direct output, 256 bits checked, 0 mismatches, PASS
   scan chain 12: 1364 flops, direct output, 256 bits checked, 0 mismatches, PASS
   scan chain 13: 1364 flops, direct output, 256 bits checked, 0 mismatches, PASS
   scan chain 14: 1364 flops, direct output, 256 bits checked, 0 mismatches, PASS
   scan chain 15: 1363 flops, inverted output, 257 bits checked, 0 mismatches, PASS
   SCAN SHIFT PASS
   scan_shift: total 173 s
   scan_shift: PASS
   reset_x: rtl: writing plain Verilog with yosys read_slang
   reset_x: rtl: compiling with Icarus
   reset_x: rtl: running, window 2000 ns after the resets
   reset_x: rtl: PASS after 6 s
   reset_x: netlist: /work/main/build/flow/final/barite_me.v
   reset_x: netlist: compiling with Icarus
   reset_x: netlist: running, window 2000 ns after the resets
   reset_x: netlist: PASS after 30 s
   reset_x: total 40 s
   reset_x: rtl      PASS
   reset_x: netlist  PASS
   reset_x: PASS
   bist_netlist: run clean: no fault, expecting BIST_FAIL 000
   bist_netlist_tb: BIST_FAIL 00000000, expected 00000000
   bist_netlist: run fault0: pixel[0][0] with its top read data bit stuck at 0, expecting BIST_FAIL 001
   bist_netlist_tb: BIST_FAIL 00000001, expected 00000001
   bist_netlist: run fault1: pixel[0][1] with its top read data bit stuck at 1, expecting BIST_FAIL 002
   bist_netlist_tb: BIST_FAIL 00000002, expected 00000002
   bist_netlist: run fault2: pixel[0][2] with its top read data bit stuck at 0, expecting BIST_FAIL 004
   bist_netlist_tb: BIST_FAIL 00000004, expected 00000004
   bist_netlist: run fault3: pixel[1][0] with its top read data bit stuck at 1, expecting BIST_FAIL 008
   bist_netlist_tb: BIST_FAIL 00000008, expected 00000008
   bist_netlist: run fault4: pixel[1][1] with its top read data bit stuck at 0, expecting BIST_FAIL 010
   bist_netlist_tb: BIST_FAIL 00000010, expected 00000010
   bist_netlist: run fault5: pixel[1][2] with its top read data bit stuck at 1, expecting BIST_FAIL 020
   bist_netlist_tb: BIST_FAIL 00000020, expected 00000020
   bist_netlist: run fault6: lv3[0] with its top read data bit stuck at 0, expecting BIST_FAIL 040
   bist_netlist_tb: BIST_FAIL 00000040, expected 00000040
   bist_netlist: run fault7: lv3[1] with its top read data bit stuck at 1, expecting BIST_FAIL 080
   bist_netlist_tb: BIST_FAIL 00000080, expected 00000080
   bist_netlist: run fault8: lv2[0] with its top read data bit stuck at 0, expecting BIST_FAIL 100
   bist_netlist_tb: BIST_FAIL 00000100, expected 00000100
   bist_netlist: run fault9: lv2[1] with its top read data bit stuck at 1, expecting BIST_FAIL 200
   bist_netlist_tb: BIST_FAIL 00000200, expected 00000200
   bist_netlist: run fault10: current with its top read data bit stuck at 0, expecting BIST_FAIL 400
   bist_netlist_tb: BIST_FAIL 00000400, expected 00000400
   bist_netlist: total 137 s
   bist_netlist: PASS
