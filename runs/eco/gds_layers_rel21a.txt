make gds-layers of run rel21a at commit 569daf2 (build/own/eco/gds_layers.txt): the ECO's GDS against the base's, top cell and via cells, library cells left out
layer	gds	shapes_base	shapes_eco	xor_area_um2	state
M1	19/0	183028	183055	0.1034	changed
M2	20/0	647322	647519	1.9807	changed
V1	21/0	1658692	1658719	0.0846	changed
V2	25/0	256606	256720	0.1626	changed
M3	30/0	513935	514290	5.5680	changed
V3	35/0	93701	93814	0.1205	changed
M4	40/0	179972	180339	13.9304	changed
M4.LABEL	40/2	134	134	0.0000	same
M4.PIN	40/251	134	134	0.0000	same
V4	45/0	46476	46597	0.1192	changed
M5	50/0	73303	73602	11.7601	changed
M5.LABEL	50/2	131	131	0.0000	same
M5.PIN	50/251	131	131	0.0000	same
V5	55/0	12381	12428	0.0684	changed
M6	60/0	21840	21921	6.4193	changed
V6	65/0	14102	14109	0.0195	changed
M7	70/0	5876	5887	1.8239	changed
V7	75/0	27342	27342	0.0000	same
M8	80/0	620	620	0.0000	same
M8.LABEL	80/2	2	2	0.0000	same
M8.PIN	80/251	31	31	0.0000	same
V8	85/0	72912	72912	0.0000	same
M9	90/0	420	420	0.0000	same
M9.LABEL	90/2	2	2	0.0000	same
M9.PIN	90/251	24	24	0.0000	same
DIEAREA	235/0	1	1	0.0000	same
# placed cells: same
# changed layers: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
