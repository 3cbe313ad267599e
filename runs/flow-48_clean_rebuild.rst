The chain from an empty folder, with the SRAM lead stage
=========================================================

flow-46's stages ``finish``, ``antfinish`` and ``porthold`` and flow-47's ``sramlead`` and ``antlead`` had
run only on databases that earlier stages had left in the build folder. flow-48 rebuilds the chain in
a fresh clone whose build folder starts empty, at THREADS=8, on a machine shared with signoff-30,
own-14 and a CI run:

- ``make THREADS=8 gds`` at commit 4b92a1a (the chain of flow-46) from 08:47 to 13:34, 4 hours
  47 minutes;
- then, after pulling commit 279e2a4, ``make THREADS=8 gds`` again, which ran only ``sramlead``,
  ``antlead``, ``final`` and the GDS (from 13:41 to 14:02, 21 minutes).

Every database equals the one that the earlier runs left in the working build folder (sha256, first
12 digits):

=====================  ==============  ==================================
database               flow-48         earlier run
=====================  ==============  ==================================
synth.v                cadeaca3df2c    flow-46
place.odb              b52da715542c    flow-46
route.odb              ae4f0de15cb7    flow-46
eco6.odb               f152f29a0dd4    flow-46
antmargin.odb          b3bc54894653    flow-46
antpin.odb             137b5a625763    flow-46
finish.odb             6f44a28cfb27    flow-46
antfinish.odb          150ed17022c9    flow-46
porthold.odb           ce0b1798e3b0    flow-46
final.odb (4b92a1a)    6b7a093d63d0    flow-46
final.v (4b92a1a)      281c2dfe5b72    flow-46
sramlead.odb           4a332e3b04de    flow-47
antlead.odb            d2bea5f93732    flow-47 (d2bea5f93732)
final.odb (279e2a4)    8afaf0fdf9db    flow-47 (8afaf0fdf9db)
final.v (279e2a4)      94837cb05334    flow-47 (94837cb05334)
=====================  ==============  ==================================

The other stages' databases (floorplan, scan, stitch, pdn, cts, grt, eco to eco4, antenna, shorts,
paths, pins, antfix, antcap, sramclk, margin) were compared too and are equal. The GDS files differ in
their date fields only, as the GDS writer records the time of writing. So the chain of flow-47, its
new stages included, rebuilds from the committed files.
