# Bump feed points of the top's grid for sign-off, written by scripts/ir_drop.tcl
# (make ir-drop-cluster) and copied to signoff/fsc_cluster.sources.toml. Not edited by hand.
[power]
sources.VDD = [
  ["M9", 7.216, 1.061],
  ["M9", 7.216, 2.661],
  ["M9", 7.216, 4.261],
  ["M9", 7.216, 5.861],
  ["M9", 7.216, 7.461],
  ["M9", 7.216, 9.061],
  ["M9", 7.216, 10.661],
  ["M9", 7.216, 12.261],
  ["M9", 7.216, 99.070],
  ["M9", 7.216, 100.670],
  ["M9", 7.216, 102.270],
  ["M9", 7.216, 103.870],
  ["M9", 7.216, 105.470],
  ["M9", 7.216, 107.070],
  ["M9", 7.216, 108.670],
  ["M9", 7.216, 110.270],
  ["M9", 7.216, 111.870],
  ["M9", 7.216, 113.470],
  ["M9", 7.216, 199.070],
  ["M9", 7.216, 200.670],
  ["M9", 7.216, 202.270],
  ["M9", 7.216, 203.870],
  ["M9", 7.216, 205.470],
  ["M9", 7.216, 207.070],
  ["M9", 7.216, 208.670],
  ["M9", 7.216, 210.270],
  ["M9", 7.216, 211.870],
  ["M9", 7.216, 213.470],
  ["M9", 7.216, 299.070],
  ["M9", 7.216, 300.670],
  ["M9", 7.216, 302.270],
  ["M9", 7.216, 303.870],
  ["M9", 7.216, 305.470],
  ["M9", 7.216, 307.070],
  ["M9", 7.216, 308.670],
  ["M9", 7.216, 310.270],
  ["M9", 7.216, 311.870],
  ["M9", 7.216, 313.470],
  ["M9", 57.216, 49.070],
  ["M9", 57.216, 50.670],
  ["M9", 57.216, 52.270],
  ["M9", 57.216, 53.870],
  ["M9", 57.216, 55.470],
  ["M9", 57.216, 57.070],
  ["M9", 57.216, 58.670],
  ["M9", 57.216, 60.270],
  ["M9", 57.216, 61.870],
  ["M9", 57.216, 63.470],
  ["M9", 57.216, 149.070],
  ["M9", 57.216, 150.670],
  ["M9", 57.216, 152.270],
  ["M9", 57.216, 153.870],
  ["M9", 57.216, 155.470],
  ["M9", 57.216, 157.070],
  ["M9", 57.216, 158.670],
  ["M9", 57.216, 160.270],
  ["M9", 57.216, 161.870],
  ["M9", 57.216, 163.470],
  ["M9", 57.216, 249.070],
  ["M9", 57.216, 250.670],
  ["M9", 57.216, 252.270],
  ["M9", 57.216, 253.870],
  ["M9", 57.216, 255.470],
  ["M9", 57.216, 257.070],
  ["M9", 57.216, 258.670],
  ["M9", 57.216, 260.270],
  ["M9", 57.216, 261.870],
  ["M9", 57.216, 263.470],
  ["M9", 107.216, 1.061],
  ["M9", 107.216, 2.661],
  ["M9", 107.216, 4.261],
  ["M9", 107.216, 5.861],
  ["M9", 107.216, 7.461],
  ["M9", 107.216, 9.061],
  ["M9", 107.216, 10.661],
  ["M9", 107.216, 12.261],
  ["M9", 107.216, 99.070],
  ["M9", 107.216, 100.670],
  ["M9", 107.216, 102.270],
  ["M9", 107.216, 103.870],
  ["M9", 107.216, 105.470],
  ["M9", 107.216, 107.070],
  ["M9", 107.216, 108.670],
  ["M9", 107.216, 110.270],
  ["M9", 107.216, 111.870],
  ["M9", 107.216, 113.470],
  ["M9", 107.216, 199.070],
  ["M9", 107.216, 200.670],
  ["M9", 107.216, 202.270],
  ["M9", 107.216, 203.870],
  ["M9", 107.216, 205.470],
  ["M9", 107.216, 207.070],
  ["M9", 107.216, 208.670],
  ["M9", 107.216, 210.270],
  ["M9", 107.216, 211.870],
  ["M9", 107.216, 213.470],
  ["M9", 107.216, 299.070],
  ["M9", 107.216, 300.670],
  ["M9", 107.216, 302.270],
  ["M9", 107.216, 303.870],
  ["M9", 107.216, 305.470],
  ["M9", 107.216, 307.070],
  ["M9", 107.216, 308.670],
  ["M9", 107.216, 310.270],
  ["M9", 107.216, 311.870],
  ["M9", 107.216, 313.470],
  ["M9", 157.216, 49.070],
  ["M9", 157.216, 50.670],
  ["M9", 157.216, 52.270],
  ["M9", 157.216, 53.870],
  ["M9", 157.216, 55.470],
  ["M9", 157.216, 57.070],
  ["M9", 157.216, 58.670],
  ["M9", 157.216, 60.270],
  ["M9", 157.216, 61.870],
  ["M9", 157.216, 63.470],
  ["M9", 157.216, 149.070],
  ["M9", 157.216, 150.670],
  ["M9", 157.216, 152.270],
  ["M9", 157.216, 153.870],
  ["M9", 157.216, 155.470],
  ["M9", 157.216, 157.070],
  ["M9", 157.216, 158.670],
  ["M9", 157.216, 160.270],
  ["M9", 157.216, 161.870],
  ["M9", 157.216, 163.470],
  ["M9", 157.216, 249.070],
  ["M9", 157.216, 250.670],
  ["M9", 157.216, 252.270],
  ["M9", 157.216, 253.870],
  ["M9", 157.216, 255.470],
  ["M9", 157.216, 257.070],
  ["M9", 157.216, 258.670],
  ["M9", 157.216, 260.270],
  ["M9", 157.216, 261.870],
  ["M9", 157.216, 263.470],
  ["M9", 207.216, 1.061],
  ["M9", 207.216, 2.661],
  ["M9", 207.216, 4.261],
  ["M9", 207.216, 5.861],
  ["M9", 207.216, 7.461],
  ["M9", 207.216, 9.061],
  ["M9", 207.216, 10.661],
  ["M9", 207.216, 12.261],
  ["M9", 207.216, 99.070],
  ["M9", 207.216, 100.670],
  ["M9", 207.216, 102.270],
  ["M9", 207.216, 103.870],
  ["M9", 207.216, 105.470],
  ["M9", 207.216, 107.070],
  ["M9", 207.216, 108.670],
  ["M9", 207.216, 110.270],
  ["M9", 207.216, 111.870],
  ["M9", 207.216, 113.470],
  ["M9", 207.216, 199.070],
  ["M9", 207.216, 200.670],
  ["M9", 207.216, 202.270],
  ["M9", 207.216, 203.870],
  ["M9", 207.216, 205.470],
  ["M9", 207.216, 207.070],
  ["M9", 207.216, 208.670],
  ["M9", 207.216, 210.270],
  ["M9", 207.216, 211.870],
  ["M9", 207.216, 213.470],
  ["M9", 207.216, 299.070],
  ["M9", 207.216, 300.670],
  ["M9", 207.216, 302.270],
  ["M9", 207.216, 303.870],
  ["M9", 207.216, 305.470],
  ["M9", 207.216, 307.070],
  ["M9", 207.216, 308.670],
  ["M9", 207.216, 310.270],
  ["M9", 207.216, 311.870],
  ["M9", 207.216, 313.470],
  ["M9", 257.216, 49.070],
  ["M9", 257.216, 50.670],
  ["M9", 257.216, 52.270],
  ["M9", 257.216, 53.870],
  ["M9", 257.216, 55.470],
  ["M9", 257.216, 57.070],
  ["M9", 257.216, 58.670],
  ["M9", 257.216, 60.270],
  ["M9", 257.216, 61.870],
  ["M9", 257.216, 63.470],
  ["M9", 257.216, 149.070],
  ["M9", 257.216, 150.670],
  ["M9", 257.216, 152.270],
  ["M9", 257.216, 153.870],
  ["M9", 257.216, 155.470],
  ["M9", 257.216, 157.070],
  ["M9", 257.216, 158.670],
  ["M9", 257.216, 160.270],
  ["M9", 257.216, 161.870],
  ["M9", 257.216, 163.470],
  ["M9", 257.216, 249.070],
  ["M9", 257.216, 250.670],
  ["M9", 257.216, 252.270],
  ["M9", 257.216, 253.870],
  ["M9", 257.216, 255.470],
  ["M9", 257.216, 257.070],
  ["M9", 257.216, 258.670],
  ["M9", 257.216, 260.270],
  ["M9", 257.216, 261.870],
  ["M9", 257.216, 263.470],
  ["M9", 307.216, 1.061],
  ["M9", 307.216, 2.661],
  ["M9", 307.216, 4.261],
  ["M9", 307.216, 5.861],
  ["M9", 307.216, 7.461],
  ["M9", 307.216, 9.061],
  ["M9", 307.216, 10.661],
  ["M9", 307.216, 12.261],
  ["M9", 307.216, 99.070],
  ["M9", 307.216, 100.670],
  ["M9", 307.216, 102.270],
  ["M9", 307.216, 103.870],
  ["M9", 307.216, 105.470],
  ["M9", 307.216, 107.070],
  ["M9", 307.216, 108.670],
  ["M9", 307.216, 110.270],
  ["M9", 307.216, 111.870],
  ["M9", 307.216, 113.470],
  ["M9", 307.216, 199.070],
  ["M9", 307.216, 200.670],
  ["M9", 307.216, 202.270],
  ["M9", 307.216, 203.870],
  ["M9", 307.216, 205.470],
  ["M9", 307.216, 207.070],
  ["M9", 307.216, 208.670],
  ["M9", 307.216, 210.270],
  ["M9", 307.216, 211.870],
  ["M9", 307.216, 213.470],
  ["M9", 307.216, 299.070],
  ["M9", 307.216, 300.670],
  ["M9", 307.216, 302.270],
  ["M9", 307.216, 303.870],
  ["M9", 307.216, 305.470],
  ["M9", 307.216, 307.070],
  ["M9", 307.216, 308.670],
  ["M9", 307.216, 310.270],
  ["M9", 307.216, 311.870],
  ["M9", 307.216, 313.470],
  ["M9", 357.216, 49.070],
  ["M9", 357.216, 50.670],
  ["M9", 357.216, 52.270],
  ["M9", 357.216, 53.870],
  ["M9", 357.216, 55.470],
  ["M9", 357.216, 57.070],
  ["M9", 357.216, 58.670],
  ["M9", 357.216, 60.270],
  ["M9", 357.216, 61.870],
  ["M9", 357.216, 63.470],
  ["M9", 357.216, 149.070],
  ["M9", 357.216, 150.670],
  ["M9", 357.216, 152.270],
  ["M9", 357.216, 153.870],
  ["M9", 357.216, 155.470],
  ["M9", 357.216, 157.070],
  ["M9", 357.216, 158.670],
  ["M9", 357.216, 160.270],
  ["M9", 357.216, 161.870],
  ["M9", 357.216, 163.470],
  ["M9", 357.216, 249.070],
  ["M9", 357.216, 250.670],
  ["M9", 357.216, 252.270],
  ["M9", 357.216, 253.870],
  ["M9", 357.216, 255.470],
  ["M9", 357.216, 257.070],
  ["M9", 357.216, 258.670],
  ["M9", 357.216, 260.270],
  ["M9", 357.216, 261.870],
  ["M9", 357.216, 263.470],
  ["M9", 407.216, 1.061],
  ["M9", 407.216, 2.661],
  ["M9", 407.216, 4.261],
  ["M9", 407.216, 5.861],
  ["M9", 407.216, 7.461],
  ["M9", 407.216, 9.061],
  ["M9", 407.216, 10.661],
  ["M9", 407.216, 12.261],
  ["M9", 407.216, 99.070],
  ["M9", 407.216, 100.670],
  ["M9", 407.216, 102.270],
  ["M9", 407.216, 103.870],
  ["M9", 407.216, 105.470],
  ["M9", 407.216, 107.070],
  ["M9", 407.216, 108.670],
  ["M9", 407.216, 110.270],
  ["M9", 407.216, 111.870],
  ["M9", 407.216, 113.470],
  ["M9", 407.216, 199.070],
  ["M9", 407.216, 200.670],
  ["M9", 407.216, 202.270],
  ["M9", 407.216, 203.870],
  ["M9", 407.216, 205.470],
  ["M9", 407.216, 207.070],
  ["M9", 407.216, 208.670],
  ["M9", 407.216, 210.270],
  ["M9", 407.216, 211.870],
  ["M9", 407.216, 213.470],
  ["M9", 407.216, 299.070],
  ["M9", 407.216, 300.670],
  ["M9", 407.216, 302.270],
  ["M9", 407.216, 303.870],
  ["M9", 407.216, 305.470],
  ["M9", 407.216, 307.070],
  ["M9", 407.216, 308.670],
  ["M9", 407.216, 310.270],
  ["M9", 407.216, 311.870],
  ["M9", 407.216, 313.470]
]
sources.VSS = [
  ["M9", 5.216, 49.070],
  ["M9", 5.216, 50.670],
  ["M9", 5.216, 52.270],
  ["M9", 5.216, 53.870],
  ["M9", 5.216, 55.470],
  ["M9", 5.216, 57.070],
  ["M9", 5.216, 58.670],
  ["M9", 5.216, 60.270],
  ["M9", 5.216, 61.870],
  ["M9", 5.216, 63.470],
  ["M9", 5.216, 149.070],
  ["M9", 5.216, 150.670],
  ["M9", 5.216, 152.270],
  ["M9", 5.216, 153.870],
  ["M9", 5.216, 155.470],
  ["M9", 5.216, 157.070],
  ["M9", 5.216, 158.670],
  ["M9", 5.216, 160.270],
  ["M9", 5.216, 161.870],
  ["M9", 5.216, 163.470],
  ["M9", 5.216, 249.070],
  ["M9", 5.216, 250.670],
  ["M9", 5.216, 252.270],
  ["M9", 5.216, 253.870],
  ["M9", 5.216, 255.470],
  ["M9", 5.216, 257.070],
  ["M9", 5.216, 258.670],
  ["M9", 5.216, 260.270],
  ["M9", 5.216, 261.870],
  ["M9", 5.216, 263.470],
  ["M9", 55.216, 1.061],
  ["M9", 55.216, 2.661],
  ["M9", 55.216, 4.261],
  ["M9", 55.216, 5.861],
  ["M9", 55.216, 7.461],
  ["M9", 55.216, 9.061],
  ["M9", 55.216, 10.661],
  ["M9", 55.216, 12.261],
  ["M9", 55.216, 99.070],
  ["M9", 55.216, 100.670],
  ["M9", 55.216, 102.270],
  ["M9", 55.216, 103.870],
  ["M9", 55.216, 105.470],
  ["M9", 55.216, 107.070],
  ["M9", 55.216, 108.670],
  ["M9", 55.216, 110.270],
  ["M9", 55.216, 111.870],
  ["M9", 55.216, 113.470],
  ["M9", 55.216, 199.070],
  ["M9", 55.216, 200.670],
  ["M9", 55.216, 202.270],
  ["M9", 55.216, 203.870],
  ["M9", 55.216, 205.470],
  ["M9", 55.216, 207.070],
  ["M9", 55.216, 208.670],
  ["M9", 55.216, 210.270],
  ["M9", 55.216, 211.870],
  ["M9", 55.216, 213.470],
  ["M9", 55.216, 299.070],
  ["M9", 55.216, 300.670],
  ["M9", 55.216, 302.270],
  ["M9", 55.216, 303.870],
  ["M9", 55.216, 305.470],
  ["M9", 55.216, 307.070],
  ["M9", 55.216, 308.670],
  ["M9", 55.216, 310.270],
  ["M9", 55.216, 311.870],
  ["M9", 55.216, 313.470],
  ["M9", 105.216, 49.070],
  ["M9", 105.216, 50.670],
  ["M9", 105.216, 52.270],
  ["M9", 105.216, 53.870],
  ["M9", 105.216, 55.470],
  ["M9", 105.216, 57.070],
  ["M9", 105.216, 58.670],
  ["M9", 105.216, 60.270],
  ["M9", 105.216, 61.870],
  ["M9", 105.216, 63.470],
  ["M9", 105.216, 149.070],
  ["M9", 105.216, 150.670],
  ["M9", 105.216, 152.270],
  ["M9", 105.216, 153.870],
  ["M9", 105.216, 155.470],
  ["M9", 105.216, 157.070],
  ["M9", 105.216, 158.670],
  ["M9", 105.216, 160.270],
  ["M9", 105.216, 161.870],
  ["M9", 105.216, 163.470],
  ["M9", 105.216, 249.070],
  ["M9", 105.216, 250.670],
  ["M9", 105.216, 252.270],
  ["M9", 105.216, 253.870],
  ["M9", 105.216, 255.470],
  ["M9", 105.216, 257.070],
  ["M9", 105.216, 258.670],
  ["M9", 105.216, 260.270],
  ["M9", 105.216, 261.870],
  ["M9", 105.216, 263.470],
  ["M9", 155.216, 1.061],
  ["M9", 155.216, 2.661],
  ["M9", 155.216, 4.261],
  ["M9", 155.216, 5.861],
  ["M9", 155.216, 7.461],
  ["M9", 155.216, 9.061],
  ["M9", 155.216, 10.661],
  ["M9", 155.216, 12.261],
  ["M9", 155.216, 99.070],
  ["M9", 155.216, 100.670],
  ["M9", 155.216, 102.270],
  ["M9", 155.216, 103.870],
  ["M9", 155.216, 105.470],
  ["M9", 155.216, 107.070],
  ["M9", 155.216, 108.670],
  ["M9", 155.216, 110.270],
  ["M9", 155.216, 111.870],
  ["M9", 155.216, 113.470],
  ["M9", 155.216, 199.070],
  ["M9", 155.216, 200.670],
  ["M9", 155.216, 202.270],
  ["M9", 155.216, 203.870],
  ["M9", 155.216, 205.470],
  ["M9", 155.216, 207.070],
  ["M9", 155.216, 208.670],
  ["M9", 155.216, 210.270],
  ["M9", 155.216, 211.870],
  ["M9", 155.216, 213.470],
  ["M9", 155.216, 299.070],
  ["M9", 155.216, 300.670],
  ["M9", 155.216, 302.270],
  ["M9", 155.216, 303.870],
  ["M9", 155.216, 305.470],
  ["M9", 155.216, 307.070],
  ["M9", 155.216, 308.670],
  ["M9", 155.216, 310.270],
  ["M9", 155.216, 311.870],
  ["M9", 155.216, 313.470],
  ["M9", 205.216, 49.070],
  ["M9", 205.216, 50.670],
  ["M9", 205.216, 52.270],
  ["M9", 205.216, 53.870],
  ["M9", 205.216, 55.470],
  ["M9", 205.216, 57.070],
  ["M9", 205.216, 58.670],
  ["M9", 205.216, 60.270],
  ["M9", 205.216, 61.870],
  ["M9", 205.216, 63.470],
  ["M9", 205.216, 149.070],
  ["M9", 205.216, 150.670],
  ["M9", 205.216, 152.270],
  ["M9", 205.216, 153.870],
  ["M9", 205.216, 155.470],
  ["M9", 205.216, 157.070],
  ["M9", 205.216, 158.670],
  ["M9", 205.216, 160.270],
  ["M9", 205.216, 161.870],
  ["M9", 205.216, 163.470],
  ["M9", 205.216, 249.070],
  ["M9", 205.216, 250.670],
  ["M9", 205.216, 252.270],
  ["M9", 205.216, 253.870],
  ["M9", 205.216, 255.470],
  ["M9", 205.216, 257.070],
  ["M9", 205.216, 258.670],
  ["M9", 205.216, 260.270],
  ["M9", 205.216, 261.870],
  ["M9", 205.216, 263.470],
  ["M9", 255.216, 1.061],
  ["M9", 255.216, 2.661],
  ["M9", 255.216, 4.261],
  ["M9", 255.216, 5.861],
  ["M9", 255.216, 7.461],
  ["M9", 255.216, 9.061],
  ["M9", 255.216, 10.661],
  ["M9", 255.216, 12.261],
  ["M9", 255.216, 99.070],
  ["M9", 255.216, 100.670],
  ["M9", 255.216, 102.270],
  ["M9", 255.216, 103.870],
  ["M9", 255.216, 105.470],
  ["M9", 255.216, 107.070],
  ["M9", 255.216, 108.670],
  ["M9", 255.216, 110.270],
  ["M9", 255.216, 111.870],
  ["M9", 255.216, 113.470],
  ["M9", 255.216, 199.070],
  ["M9", 255.216, 200.670],
  ["M9", 255.216, 202.270],
  ["M9", 255.216, 203.870],
  ["M9", 255.216, 205.470],
  ["M9", 255.216, 207.070],
  ["M9", 255.216, 208.670],
  ["M9", 255.216, 210.270],
  ["M9", 255.216, 211.870],
  ["M9", 255.216, 213.470],
  ["M9", 255.216, 299.070],
  ["M9", 255.216, 300.670],
  ["M9", 255.216, 302.270],
  ["M9", 255.216, 303.870],
  ["M9", 255.216, 305.470],
  ["M9", 255.216, 307.070],
  ["M9", 255.216, 308.670],
  ["M9", 255.216, 310.270],
  ["M9", 255.216, 311.870],
  ["M9", 255.216, 313.470],
  ["M9", 305.216, 49.070],
  ["M9", 305.216, 50.670],
  ["M9", 305.216, 52.270],
  ["M9", 305.216, 53.870],
  ["M9", 305.216, 55.470],
  ["M9", 305.216, 57.070],
  ["M9", 305.216, 58.670],
  ["M9", 305.216, 60.270],
  ["M9", 305.216, 61.870],
  ["M9", 305.216, 63.470],
  ["M9", 305.216, 149.070],
  ["M9", 305.216, 150.670],
  ["M9", 305.216, 152.270],
  ["M9", 305.216, 153.870],
  ["M9", 305.216, 155.470],
  ["M9", 305.216, 157.070],
  ["M9", 305.216, 158.670],
  ["M9", 305.216, 160.270],
  ["M9", 305.216, 161.870],
  ["M9", 305.216, 163.470],
  ["M9", 305.216, 249.070],
  ["M9", 305.216, 250.670],
  ["M9", 305.216, 252.270],
  ["M9", 305.216, 253.870],
  ["M9", 305.216, 255.470],
  ["M9", 305.216, 257.070],
  ["M9", 305.216, 258.670],
  ["M9", 305.216, 260.270],
  ["M9", 305.216, 261.870],
  ["M9", 305.216, 263.470],
  ["M9", 355.216, 1.061],
  ["M9", 355.216, 2.661],
  ["M9", 355.216, 4.261],
  ["M9", 355.216, 5.861],
  ["M9", 355.216, 7.461],
  ["M9", 355.216, 9.061],
  ["M9", 355.216, 10.661],
  ["M9", 355.216, 12.261],
  ["M9", 355.216, 99.070],
  ["M9", 355.216, 100.670],
  ["M9", 355.216, 102.270],
  ["M9", 355.216, 103.870],
  ["M9", 355.216, 105.470],
  ["M9", 355.216, 107.070],
  ["M9", 355.216, 108.670],
  ["M9", 355.216, 110.270],
  ["M9", 355.216, 111.870],
  ["M9", 355.216, 113.470],
  ["M9", 355.216, 199.070],
  ["M9", 355.216, 200.670],
  ["M9", 355.216, 202.270],
  ["M9", 355.216, 203.870],
  ["M9", 355.216, 205.470],
  ["M9", 355.216, 207.070],
  ["M9", 355.216, 208.670],
  ["M9", 355.216, 210.270],
  ["M9", 355.216, 211.870],
  ["M9", 355.216, 213.470],
  ["M9", 355.216, 299.070],
  ["M9", 355.216, 300.670],
  ["M9", 355.216, 302.270],
  ["M9", 355.216, 303.870],
  ["M9", 355.216, 305.470],
  ["M9", 355.216, 307.070],
  ["M9", 355.216, 308.670],
  ["M9", 355.216, 310.270],
  ["M9", 355.216, 311.870],
  ["M9", 355.216, 313.470],
  ["M9", 405.216, 49.070],
  ["M9", 405.216, 50.670],
  ["M9", 405.216, 52.270],
  ["M9", 405.216, 53.870],
  ["M9", 405.216, 55.470],
  ["M9", 405.216, 57.070],
  ["M9", 405.216, 58.670],
  ["M9", 405.216, 60.270],
  ["M9", 405.216, 61.870],
  ["M9", 405.216, 63.470],
  ["M9", 405.216, 149.070],
  ["M9", 405.216, 150.670],
  ["M9", 405.216, 152.270],
  ["M9", 405.216, 153.870],
  ["M9", 405.216, 155.470],
  ["M9", 405.216, 157.070],
  ["M9", 405.216, 158.670],
  ["M9", 405.216, 160.270],
  ["M9", 405.216, 161.870],
  ["M9", 405.216, 163.470],
  ["M9", 405.216, 249.070],
  ["M9", 405.216, 250.670],
  ["M9", 405.216, 252.270],
  ["M9", 405.216, 253.870],
  ["M9", 405.216, 255.470],
  ["M9", 405.216, 257.070],
  ["M9", 405.216, 258.670],
  ["M9", 405.216, 260.270],
  ["M9", 405.216, 261.870],
  ["M9", 405.216, 263.470]
]
