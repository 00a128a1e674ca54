/^  PIN clk$/,/^  END clk$/s/RECT .*;/RECT  100 0 100.024 0.192 ;/
s/^  SIZE [0-9.]* BY/  SIZE 200 BY/
