make spare-distance of the base layout, run rel21a at commit 569daf2 (build/own/channels16/spare_distance.txt), Manhattan distance from cell centres
# 50922 logic cells, 459 spare gates and flops
kind	spares	median_um	p95_um	largest_um
AND2x2	27	11.3	19.7	38.0
AO22x1	27	11.3	19.8	36.5
AO32x1	27	11.3	19.7	37.0
AOI21x1	27	11.3	19.9	37.0
AOI22x1	27	11.3	19.8	35.9
BUFx2	54	11.1	19.5	36.6
INVx1	54	11.2	19.6	37.6
NAND2x1	54	11.0	19.3	36.5
NOR2x1	54	11.0	19.4	35.3
OAI21x1	27	11.3	19.8	37.4
OR2x2	27	11.3	19.7	35.9
SDFHx1	27	11.3	19.9	36.7
XOR2x2	27	11.3	19.8	35.8
