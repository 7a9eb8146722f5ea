# Keep the record count through reset
s/output_count <= '0;/output_count <= output_count;/
