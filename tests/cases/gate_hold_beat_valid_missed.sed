# Drop beat_valid from the load unit's clock gate enable
s/core_rst | beat_valid | header_bad_q/core_rst | header_bad_q/
