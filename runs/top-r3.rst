Top run r3: synchronizer stages on the chains
=============================================

The floorplan check refused the placed top::

    check:   u_site_reset0/stage2$_DFF_PN0_ is on two chains or a loop
    check:   u_core_reset/stage2$_DFF_PN0_ is on no chain

The stitching script moves each synchronizer's second stage right behind its
first, so that the first stage feeds that flip-flop alone. Where the second
stage came earlier in the location order it was kept there as well, so it
stood twice on chain 8. The script now takes the second stages out of the
order first and puts each back behind its first stage. In r4 chain 8 holds
5,176 flip-flops and chain 9 holds 90, and the check passes.
