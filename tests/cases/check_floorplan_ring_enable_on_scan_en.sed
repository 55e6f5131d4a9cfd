/^ *- scan_en_ring ( PIN scan_en_ring )/s/ ( scan_en_ring_1_1 A )//
/^ *- scan_en ( PIN scan_en )/s/( PIN scan_en )/( PIN scan_en ) ( scan_en_ring_1_1 A )/
