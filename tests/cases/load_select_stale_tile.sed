# Take the load unit's select from the previous packet's tile
s/      packet_select <= 8'd1 << header_tile;/      packet_select <= 8'd1 << packet_tile;/
