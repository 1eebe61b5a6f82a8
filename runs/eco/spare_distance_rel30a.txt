make spare-distance of release 3.0, run rel30a at commit 28cf53b (build/own/channels16/spare_distance.txt), Manhattan distance from cell centres
# 46857 logic cells, 459 spare gates and flops
kind	spares	median_um	p95_um	largest_um
AND2x2	27	11.3	19.9	37.9
AO22x1	27	11.3	20.1	37.7
AO32x1	27	11.3	19.9	37.3
AOI21x1	27	11.3	19.9	37.8
AOI22x1	27	11.3	19.9	38.0
BUFx2	54	11.1	19.7	37.6
INVx1	54	11.2	19.7	37.6
NAND2x1	54	11.0	19.5	36.4
NOR2x1	54	11.0	19.5	36.6
OAI21x1	27	11.3	19.9	37.0
OR2x2	27	11.3	19.9	37.3
SDFHx1	27	11.4	20.1	36.2
XOR2x2	27	11.3	20.0	36.5
