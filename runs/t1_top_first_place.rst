T1: first placement of the top
==============================

The first synthesis of ``zrop_top`` with the slices as hard blocks gave 52,837
cells and 31,100 um2, about three and a half times the planned 15,000 cells. The
plan's figure is corrected in its table of first-synthesis figures. The strip is
721.60 x 141.21 um (5.1:1), with 8 um channels between the slices.

Placement missed setup badly::

    setup WNS    -313.0 ps
    setup TNS -607625.3 ps
    hold WNS       11.5 ps
    setup endpoints failing: 2619

     slack  cells  startpoint    endpoint
    -313.0     17  l2_wr_ready   u_md_cache.gen_bank[1].u_bank.rsp_data[74]$_DFFE_PP_/D
    -285.1     19  l2_wr_ready   u_md_cache.gen_bank[1].u_bank.valid_bits[97]$_SDFFE_PP0P_/D

Of the 2,619 failing endpoints, 2,566 start at ``l2_wr_ready`` and 28 at
``l2_rd_req_ready``. After the 472 ps input budget, the ready input ran through
the arbiter's round-robin grant into every bank's write-back handshake and from
there into the bank state, the 1,024 valid and dirty flops and the response
register. The fix (commit a1f768c) puts a skid register behind each L2 request
output register, so that a ready input loads only those two registers, and
extends the address-hazard hold to the write skid register. All twelve bench
runs pass with it.

The other misses were small: a bank's index register to the SRAM's
``ce_in`` (-100.9 ps) and the evict packer's phase to ``l2_wr_data``
(-25.8 ps). T2 shows what remains.
