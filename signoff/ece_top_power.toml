# ============================================================================
# ece_top_power.toml
# Supply bumps as power sources, written by scripts/bump_sources.py
# ============================================================================
# 70 VDD and 56 VSS bumps over a 501.444 x 475.200 um outline

[power]
sources.VDD = [["M9", 21.830, 19.000], ["M9", 21.830, 25.000], ["M9", 21.830, 31.000], ["M9", 71.830, 19.000], ["M9", 71.830, 25.000], ["M9", 71.830, 31.000], ["M9", 121.830, 19.000], ["M9", 121.830, 25.000], ["M9", 121.830, 31.000], ["M9", 171.830, 19.000], ["M9", 171.830, 25.000], ["M9", 171.830, 31.000], ["M9", 221.830, 19.000], ["M9", 221.830, 25.000], ["M9", 221.830, 31.000], ["M9", 271.830, 19.000], ["M9", 271.830, 25.000], ["M9", 271.830, 31.000], ["M9", 321.830, 19.000], ["M9", 321.830, 25.000], ["M9", 321.830, 31.000], ["M9", 371.830, 19.000], ["M9", 371.830, 25.000], ["M9", 371.830, 31.000], ["M9", 421.830, 19.000], ["M9", 421.830, 25.000], ["M9", 421.830, 31.000], ["M9", 471.830, 19.000], ["M9", 471.830, 25.000], ["M9", 471.830, 31.000], ["M9", 21.830, 69.000], ["M9", 21.830, 75.000], ["M9", 21.830, 81.000], ["M9", 71.830, 69.000], ["M9", 71.830, 75.000], ["M9", 71.830, 81.000], ["M9", 121.830, 69.000], ["M9", 121.830, 75.000], ["M9", 121.830, 81.000], ["M9", 171.830, 69.000], ["M9", 171.830, 75.000], ["M9", 171.830, 81.000], ["M9", 221.830, 69.000], ["M9", 221.830, 75.000], ["M9", 221.830, 81.000], ["M9", 271.830, 69.000], ["M9", 271.830, 75.000], ["M9", 271.830, 81.000], ["M9", 321.830, 69.000], ["M9", 321.830, 75.000], ["M9", 321.830, 81.000], ["M9", 371.830, 69.000], ["M9", 371.830, 75.000], ["M9", 371.830, 81.000], ["M9", 421.830, 69.000], ["M9", 421.830, 75.000], ["M9", 421.830, 81.000], ["M9", 471.830, 69.000], ["M9", 471.830, 75.000], ["M9", 471.830, 81.000], ["M9", 21.830, 119.000], ["M9", 21.830, 125.000], ["M9", 21.830, 131.000], ["M9", 71.830, 119.000], ["M9", 71.830, 125.000], ["M9", 71.830, 131.000], ["M9", 121.830, 119.000], ["M9", 121.830, 125.000], ["M9", 121.830, 131.000], ["M9", 171.830, 119.000], ["M9", 171.830, 125.000], ["M9", 171.830, 131.000], ["M9", 221.830, 119.000], ["M9", 221.830, 125.000], ["M9", 221.830, 131.000], ["M9", 271.830, 119.000], ["M9", 271.830, 125.000], ["M9", 271.830, 131.000], ["M9", 321.830, 119.000], ["M9", 321.830, 125.000], ["M9", 321.830, 131.000], ["M9", 371.830, 119.000], ["M9", 371.830, 125.000], ["M9", 371.830, 131.000], ["M9", 421.830, 119.000], ["M9", 421.830, 125.000], ["M9", 421.830, 131.000], ["M9", 471.830, 119.000], ["M9", 471.830, 125.000], ["M9", 471.830, 131.000], ["M9", 21.830, 169.000], ["M9", 21.830, 175.000], ["M9", 21.830, 181.000], ["M9", 71.830, 169.000], ["M9", 71.830, 175.000], ["M9", 71.830, 181.000], ["M9", 121.830, 169.000], ["M9", 121.830, 175.000], ["M9", 121.830, 181.000], ["M9", 171.830, 169.000], ["M9", 171.830, 175.000], ["M9", 171.830, 181.000], ["M9", 221.830, 169.000], ["M9", 221.830, 175.000], ["M9", 221.830, 181.000], ["M9", 271.830, 169.000], ["M9", 271.830, 175.000], ["M9", 271.830, 181.000], ["M9", 321.830, 169.000], ["M9", 321.830, 175.000], ["M9", 321.830, 181.000], ["M9", 371.830, 169.000], ["M9", 371.830, 175.000], ["M9", 371.830, 181.000], ["M9", 421.830, 169.000], ["M9", 421.830, 175.000], ["M9", 421.830, 181.000], ["M9", 471.830, 169.000], ["M9", 471.830, 175.000], ["M9", 471.830, 181.000], ["M9", 21.830, 219.000], ["M9", 21.830, 225.000], ["M9", 21.830, 231.000], ["M9", 71.830, 219.000], ["M9", 71.830, 225.000], ["M9", 71.830, 231.000], ["M9", 121.830, 219.000], ["M9", 121.830, 225.000], ["M9", 121.830, 231.000], ["M9", 171.830, 219.000], ["M9", 171.830, 225.000], ["M9", 171.830, 231.000], ["M9", 221.830, 219.000], ["M9", 221.830, 225.000], ["M9", 221.830, 231.000], ["M9", 271.830, 219.000], ["M9", 271.830, 225.000], ["M9", 271.830, 231.000], ["M9", 321.830, 219.000], ["M9", 321.830, 225.000], ["M9", 321.830, 231.000], ["M9", 371.830, 219.000], ["M9", 371.830, 225.000], ["M9", 371.830, 231.000], ["M9", 421.830, 219.000], ["M9", 421.830, 225.000], ["M9", 421.830, 231.000], ["M9", 471.830, 219.000], ["M9", 471.830, 225.000], ["M9", 471.830, 231.000], ["M9", 21.830, 269.000], ["M9", 21.830, 275.000], ["M9", 21.830, 281.000], ["M9", 71.830, 269.000], ["M9", 71.830, 275.000], ["M9", 71.830, 281.000], ["M9", 121.830, 269.000], ["M9", 121.830, 275.000], ["M9", 121.830, 281.000], ["M9", 171.830, 269.000], ["M9", 171.830, 275.000], ["M9", 171.830, 281.000], ["M9", 221.830, 269.000], ["M9", 221.830, 275.000], ["M9", 221.830, 281.000], ["M9", 21.830, 319.000], ["M9", 21.830, 325.000], ["M9", 21.830, 331.000], ["M9", 71.830, 319.000], ["M9", 71.830, 325.000], ["M9", 71.830, 331.000], ["M9", 121.830, 319.000], ["M9", 121.830, 325.000], ["M9", 121.830, 331.000], ["M9", 171.830, 319.000], ["M9", 171.830, 325.000], ["M9", 171.830, 331.000], ["M9", 221.830, 319.000], ["M9", 221.830, 325.000], ["M9", 221.830, 331.000], ["M9", 21.830, 369.000], ["M9", 21.830, 375.000], ["M9", 21.830, 381.000], ["M9", 71.830, 369.000], ["M9", 71.830, 375.000], ["M9", 71.830, 381.000], ["M9", 121.830, 369.000], ["M9", 121.830, 375.000], ["M9", 121.830, 381.000], ["M9", 171.830, 369.000], ["M9", 171.830, 375.000], ["M9", 171.830, 381.000], ["M9", 221.830, 369.000], ["M9", 221.830, 375.000], ["M9", 221.830, 381.000], ["M9", 21.830, 419.000], ["M9", 21.830, 425.000], ["M9", 21.830, 431.000], ["M9", 71.830, 419.000], ["M9", 71.830, 425.000], ["M9", 71.830, 431.000], ["M9", 121.830, 419.000], ["M9", 121.830, 425.000], ["M9", 121.830, 431.000], ["M9", 171.830, 419.000], ["M9", 171.830, 425.000], ["M9", 171.830, 431.000], ["M9", 221.830, 419.000], ["M9", 221.830, 425.000], ["M9", 221.830, 431.000]]
sources.VSS = [["M9", 53.080, 44.000], ["M9", 53.080, 50.000], ["M9", 53.080, 56.000], ["M9", 103.080, 44.000], ["M9", 103.080, 50.000], ["M9", 103.080, 56.000], ["M9", 153.080, 44.000], ["M9", 153.080, 50.000], ["M9", 153.080, 56.000], ["M9", 203.080, 44.000], ["M9", 203.080, 50.000], ["M9", 203.080, 56.000], ["M9", 253.080, 44.000], ["M9", 253.080, 50.000], ["M9", 253.080, 56.000], ["M9", 303.080, 44.000], ["M9", 303.080, 50.000], ["M9", 303.080, 56.000], ["M9", 353.080, 44.000], ["M9", 353.080, 50.000], ["M9", 353.080, 56.000], ["M9", 403.080, 44.000], ["M9", 403.080, 50.000], ["M9", 403.080, 56.000], ["M9", 453.080, 44.000], ["M9", 453.080, 50.000], ["M9", 453.080, 56.000], ["M9", 53.080, 94.000], ["M9", 53.080, 100.000], ["M9", 53.080, 106.000], ["M9", 103.080, 94.000], ["M9", 103.080, 100.000], ["M9", 103.080, 106.000], ["M9", 153.080, 94.000], ["M9", 153.080, 100.000], ["M9", 153.080, 106.000], ["M9", 203.080, 94.000], ["M9", 203.080, 100.000], ["M9", 203.080, 106.000], ["M9", 253.080, 94.000], ["M9", 253.080, 100.000], ["M9", 253.080, 106.000], ["M9", 303.080, 94.000], ["M9", 303.080, 100.000], ["M9", 303.080, 106.000], ["M9", 353.080, 94.000], ["M9", 353.080, 100.000], ["M9", 353.080, 106.000], ["M9", 403.080, 94.000], ["M9", 403.080, 100.000], ["M9", 403.080, 106.000], ["M9", 453.080, 94.000], ["M9", 453.080, 100.000], ["M9", 453.080, 106.000], ["M9", 53.080, 144.000], ["M9", 53.080, 150.000], ["M9", 53.080, 156.000], ["M9", 103.080, 144.000], ["M9", 103.080, 150.000], ["M9", 103.080, 156.000], ["M9", 153.080, 144.000], ["M9", 153.080, 150.000], ["M9", 153.080, 156.000], ["M9", 203.080, 144.000], ["M9", 203.080, 150.000], ["M9", 203.080, 156.000], ["M9", 253.080, 144.000], ["M9", 253.080, 150.000], ["M9", 253.080, 156.000], ["M9", 303.080, 144.000], ["M9", 303.080, 150.000], ["M9", 303.080, 156.000], ["M9", 353.080, 144.000], ["M9", 353.080, 150.000], ["M9", 353.080, 156.000], ["M9", 403.080, 144.000], ["M9", 403.080, 150.000], ["M9", 403.080, 156.000], ["M9", 453.080, 144.000], ["M9", 453.080, 150.000], ["M9", 453.080, 156.000], ["M9", 53.080, 194.000], ["M9", 53.080, 200.000], ["M9", 53.080, 206.000], ["M9", 103.080, 194.000], ["M9", 103.080, 200.000], ["M9", 103.080, 206.000], ["M9", 153.080, 194.000], ["M9", 153.080, 200.000], ["M9", 153.080, 206.000], ["M9", 203.080, 194.000], ["M9", 203.080, 200.000], ["M9", 203.080, 206.000], ["M9", 253.080, 194.000], ["M9", 253.080, 200.000], ["M9", 253.080, 206.000], ["M9", 303.080, 194.000], ["M9", 303.080, 200.000], ["M9", 303.080, 206.000], ["M9", 353.080, 194.000], ["M9", 353.080, 200.000], ["M9", 353.080, 206.000], ["M9", 403.080, 194.000], ["M9", 403.080, 200.000], ["M9", 403.080, 206.000], ["M9", 453.080, 194.000], ["M9", 453.080, 200.000], ["M9", 453.080, 206.000], ["M9", 53.080, 244.000], ["M9", 53.080, 250.000], ["M9", 53.080, 256.000], ["M9", 103.080, 244.000], ["M9", 103.080, 250.000], ["M9", 103.080, 256.000], ["M9", 153.080, 244.000], ["M9", 153.080, 250.000], ["M9", 153.080, 256.000], ["M9", 203.080, 244.000], ["M9", 203.080, 250.000], ["M9", 203.080, 256.000], ["M9", 53.080, 294.000], ["M9", 53.080, 300.000], ["M9", 53.080, 306.000], ["M9", 103.080, 294.000], ["M9", 103.080, 300.000], ["M9", 103.080, 306.000], ["M9", 153.080, 294.000], ["M9", 153.080, 300.000], ["M9", 153.080, 306.000], ["M9", 203.080, 294.000], ["M9", 203.080, 300.000], ["M9", 203.080, 306.000], ["M9", 53.080, 344.000], ["M9", 53.080, 350.000], ["M9", 53.080, 356.000], ["M9", 103.080, 344.000], ["M9", 103.080, 350.000], ["M9", 103.080, 356.000], ["M9", 153.080, 344.000], ["M9", 153.080, 350.000], ["M9", 153.080, 356.000], ["M9", 203.080, 344.000], ["M9", 203.080, 350.000], ["M9", 203.080, 356.000], ["M9", 53.080, 394.000], ["M9", 53.080, 400.000], ["M9", 53.080, 406.000], ["M9", 103.080, 394.000], ["M9", 103.080, 400.000], ["M9", 103.080, 406.000], ["M9", 153.080, 394.000], ["M9", 153.080, 400.000], ["M9", 153.080, 406.000], ["M9", 203.080, 394.000], ["M9", 203.080, 400.000], ["M9", 203.080, 406.000], ["M9", 53.080, 444.000], ["M9", 53.080, 450.000], ["M9", 53.080, 456.000], ["M9", 103.080, 444.000], ["M9", 103.080, 450.000], ["M9", 103.080, 456.000], ["M9", 153.080, 444.000], ["M9", 153.080, 450.000], ["M9", 153.080, 456.000], ["M9", 203.080, 444.000], ["M9", 203.080, 450.000], ["M9", 203.080, 456.000]]
