Partition clock tree, run part-5
================================

The tree is built from the slow corner with a 50 ps slew aim, a 30 ps skew
bound and SLVT buffers, with the clock wire priced on M5. Memory clock pins
are taken off before the tree and hung on it afterwards. The ways of
hanging them that were tried, with the figures after the functional repair:

===================================== ============ ============ =========== ============
memory clock                          setup (ps)   hold (ps)    hold bufs   cells
===================================== ============ ============ =========== ============
on the nearest leaf net               -160.5       -253.5       not counted 95,763
own buffer, bank gate via a trunk     -1.5         -50.4        4,704       89,048
own buffer, bank gate moved to banks  -186.2       -206.0       10,242      95,803
own buffer, bank gate upsized         -1.1         -1.5         5,666       90,073
===================================== ============ ============ =========== ============

On a leaf net the four sum banks, 60 to 106 um from the only leaf of the
bank gate, saw a 545 ps slew from an ICGx1 and were clocked 400 ps late.
Each memory now has its own BUFx8 beside its clock pin, fed from the input
of the nearest leaf buffer of its own branch, and a gate that drives
memories directly (``u_detect.u_bank_gate``) is ICGx4. The remaining hold
buffers sit mostly on the memories' write data, where the views ask for
50 ps of hold.

The functional round repairs setup and hold with a 10 ps hold margin. A
shift round follows in a session of its own on the shift constraints, where
scan_en is free: it repairs the scan_en tree's slew and the chains' hold.
Signoff had found 84 SE pins at 371 ps (limit 320 ps) and four chain heads
missing hold by up to 20 ps before the shift round existed.

================================ ============
figure (run part-5, final)       value
================================ ============
insertion delay, slow (ps)       335 to 514
insertion delay, fast (ps)       205 to 320
tree buffers                     about 910
cells after the shift round      90,299
================================ ============
