# bgu_bank scan chains

scan_stitch $scan_chain_count $scan_band $scan_buffer $sync_first_stage_patterns
