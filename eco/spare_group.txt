# Cells of one spare group: kind, master, count
tielo TIELOx1_ASAP7_75t_R 1
tiehi TIEHIx1_ASAP7_75t_R 1
nand2 NAND2xp5_ASAP7_75t_R 3
nor2 NOR2xp33_ASAP7_75t_R 2
inv INVx1_ASAP7_75t_R 3
aoi22 AOI22xp5_ASAP7_75t_R 1
oai21 OAI21xp5_ASAP7_75t_R 1
xnor2 XNOR2xp5_ASAP7_75t_R 1
buf4 BUFx4_ASAP7_75t_R 1
hb1 HB1xp67_ASAP7_75t_R 2
sdfh SDFHx1_ASAP7_75t_R 1
