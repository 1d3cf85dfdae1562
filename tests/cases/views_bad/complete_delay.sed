/^set_output_delay -clock clk -max .*complete_valid/s/-max [-0-9.]*/-max 200/
