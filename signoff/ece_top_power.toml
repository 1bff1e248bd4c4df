# ============================================================================
# ece_top_power.toml
# Supply bumps as power sources, written by scripts/bump_sources.py
# ============================================================================
# 70 VDD and 56 VSS bumps over a 501.444 x 475.200 um outline

[power]
sources.VDD = [["M9", 31.205, 19.000], ["M9", 31.205, 25.000], ["M9", 31.205, 31.000], ["M9", 24.955, 19.000], ["M9", 24.955, 25.000], ["M9", 24.955, 31.000], ["M9", 18.705, 19.000], ["M9", 18.705, 25.000], ["M9", 18.705, 31.000], ["M9", 81.205, 19.000], ["M9", 81.205, 25.000], ["M9", 81.205, 31.000], ["M9", 74.955, 19.000], ["M9", 74.955, 25.000], ["M9", 74.955, 31.000], ["M9", 68.705, 19.000], ["M9", 68.705, 25.000], ["M9", 68.705, 31.000], ["M9", 131.205, 19.000], ["M9", 131.205, 25.000], ["M9", 131.205, 31.000], ["M9", 124.955, 19.000], ["M9", 124.955, 25.000], ["M9", 124.955, 31.000], ["M9", 118.705, 19.000], ["M9", 118.705, 25.000], ["M9", 118.705, 31.000], ["M9", 181.205, 19.000], ["M9", 181.205, 25.000], ["M9", 181.205, 31.000], ["M9", 174.955, 19.000], ["M9", 174.955, 25.000], ["M9", 174.955, 31.000], ["M9", 168.705, 19.000], ["M9", 168.705, 25.000], ["M9", 168.705, 31.000], ["M9", 231.205, 19.000], ["M9", 231.205, 25.000], ["M9", 231.205, 31.000], ["M9", 224.955, 19.000], ["M9", 224.955, 25.000], ["M9", 224.955, 31.000], ["M9", 218.705, 19.000], ["M9", 218.705, 25.000], ["M9", 218.705, 31.000], ["M9", 281.205, 19.000], ["M9", 281.205, 25.000], ["M9", 281.205, 31.000], ["M9", 274.955, 19.000], ["M9", 274.955, 25.000], ["M9", 274.955, 31.000], ["M9", 268.705, 19.000], ["M9", 268.705, 25.000], ["M9", 268.705, 31.000], ["M9", 331.205, 19.000], ["M9", 331.205, 25.000], ["M9", 331.205, 31.000], ["M9", 324.955, 19.000], ["M9", 324.955, 25.000], ["M9", 324.955, 31.000], ["M9", 318.705, 19.000], ["M9", 318.705, 25.000], ["M9", 318.705, 31.000], ["M9", 381.205, 19.000], ["M9", 381.205, 25.000], ["M9", 381.205, 31.000], ["M9", 374.955, 19.000], ["M9", 374.955, 25.000], ["M9", 374.955, 31.000], ["M9", 368.705, 19.000], ["M9", 368.705, 25.000], ["M9", 368.705, 31.000], ["M9", 431.205, 19.000], ["M9", 431.205, 25.000], ["M9", 431.205, 31.000], ["M9", 424.955, 19.000], ["M9", 424.955, 25.000], ["M9", 424.955, 31.000], ["M9", 418.705, 19.000], ["M9", 418.705, 25.000], ["M9", 418.705, 31.000], ["M9", 481.205, 19.000], ["M9", 481.205, 25.000], ["M9", 481.205, 31.000], ["M9", 474.955, 19.000], ["M9", 474.955, 25.000], ["M9", 474.955, 31.000], ["M9", 468.705, 19.000], ["M9", 468.705, 25.000], ["M9", 468.705, 31.000], ["M9", 31.205, 69.000], ["M9", 31.205, 75.000], ["M9", 31.205, 81.000], ["M9", 24.955, 69.000], ["M9", 24.955, 75.000], ["M9", 24.955, 81.000], ["M9", 18.705, 69.000], ["M9", 18.705, 75.000], ["M9", 18.705, 81.000], ["M9", 81.205, 69.000], ["M9", 81.205, 75.000], ["M9", 81.205, 81.000], ["M9", 74.955, 69.000], ["M9", 74.955, 75.000], ["M9", 74.955, 81.000], ["M9", 68.705, 69.000], ["M9", 68.705, 75.000], ["M9", 68.705, 81.000], ["M9", 131.205, 69.000], ["M9", 131.205, 75.000], ["M9", 131.205, 81.000], ["M9", 124.955, 69.000], ["M9", 124.955, 75.000], ["M9", 124.955, 81.000], ["M9", 118.705, 69.000], ["M9", 118.705, 75.000], ["M9", 118.705, 81.000], ["M9", 181.205, 69.000], ["M9", 181.205, 75.000], ["M9", 181.205, 81.000], ["M9", 174.955, 69.000], ["M9", 174.955, 75.000], ["M9", 174.955, 81.000], ["M9", 168.705, 69.000], ["M9", 168.705, 75.000], ["M9", 168.705, 81.000], ["M9", 231.205, 69.000], ["M9", 231.205, 75.000], ["M9", 231.205, 81.000], ["M9", 224.955, 69.000], ["M9", 224.955, 75.000], ["M9", 224.955, 81.000], ["M9", 218.705, 69.000], ["M9", 218.705, 75.000], ["M9", 218.705, 81.000], ["M9", 281.205, 69.000], ["M9", 281.205, 75.000], ["M9", 281.205, 81.000], ["M9", 274.955, 69.000], ["M9", 274.955, 75.000], ["M9", 274.955, 81.000], ["M9", 268.705, 69.000], ["M9", 268.705, 75.000], ["M9", 268.705, 81.000], ["M9", 331.205, 69.000], ["M9", 331.205, 75.000], ["M9", 331.205, 81.000], ["M9", 324.955, 69.000], ["M9", 324.955, 75.000], ["M9", 324.955, 81.000], ["M9", 318.705, 69.000], ["M9", 318.705, 75.000], ["M9", 318.705, 81.000], ["M9", 381.205, 69.000], ["M9", 381.205, 75.000], ["M9", 381.205, 81.000], ["M9", 374.955, 69.000], ["M9", 374.955, 75.000], ["M9", 374.955, 81.000], ["M9", 368.705, 69.000], ["M9", 368.705, 75.000], ["M9", 368.705, 81.000], ["M9", 431.205, 69.000], ["M9", 431.205, 75.000], ["M9", 431.205, 81.000], ["M9", 424.955, 69.000], ["M9", 424.955, 75.000], ["M9", 424.955, 81.000], ["M9", 418.705, 69.000], ["M9", 418.705, 75.000], ["M9", 418.705, 81.000], ["M9", 481.205, 69.000], ["M9", 481.205, 75.000], ["M9", 481.205, 81.000], ["M9", 474.955, 69.000], ["M9", 474.955, 75.000], ["M9", 474.955, 81.000], ["M9", 468.705, 69.000], ["M9", 468.705, 75.000], ["M9", 468.705, 81.000], ["M9", 31.205, 119.000], ["M9", 31.205, 125.000], ["M9", 31.205, 131.000], ["M9", 24.955, 119.000], ["M9", 24.955, 125.000], ["M9", 24.955, 131.000], ["M9", 18.705, 119.000], ["M9", 18.705, 125.000], ["M9", 18.705, 131.000], ["M9", 81.205, 119.000], ["M9", 81.205, 125.000], ["M9", 81.205, 131.000], ["M9", 74.955, 119.000], ["M9", 74.955, 125.000], ["M9", 74.955, 131.000], ["M9", 68.705, 119.000], ["M9", 68.705, 125.000], ["M9", 68.705, 131.000], ["M9", 131.205, 119.000], ["M9", 131.205, 125.000], ["M9", 131.205, 131.000], ["M9", 124.955, 119.000], ["M9", 124.955, 125.000], ["M9", 124.955, 131.000], ["M9", 118.705, 119.000], ["M9", 118.705, 125.000], ["M9", 118.705, 131.000], ["M9", 181.205, 119.000], ["M9", 181.205, 125.000], ["M9", 181.205, 131.000], ["M9", 174.955, 119.000], ["M9", 174.955, 125.000], ["M9", 174.955, 131.000], ["M9", 168.705, 119.000], ["M9", 168.705, 125.000], ["M9", 168.705, 131.000], ["M9", 231.205, 119.000], ["M9", 231.205, 125.000], ["M9", 231.205, 131.000], ["M9", 224.955, 119.000], ["M9", 224.955, 125.000], ["M9", 224.955, 131.000], ["M9", 218.705, 119.000], ["M9", 218.705, 125.000], ["M9", 218.705, 131.000], ["M9", 281.205, 119.000], ["M9", 281.205, 125.000], ["M9", 281.205, 131.000], ["M9", 274.955, 119.000], ["M9", 274.955, 125.000], ["M9", 274.955, 131.000], ["M9", 268.705, 119.000], ["M9", 268.705, 125.000], ["M9", 268.705, 131.000], ["M9", 331.205, 119.000], ["M9", 331.205, 125.000], ["M9", 331.205, 131.000], ["M9", 324.955, 119.000], ["M9", 324.955, 125.000], ["M9", 324.955, 131.000], ["M9", 318.705, 119.000], ["M9", 318.705, 125.000], ["M9", 318.705, 131.000], ["M9", 381.205, 119.000], ["M9", 381.205, 125.000], ["M9", 381.205, 131.000], ["M9", 374.955, 119.000], ["M9", 374.955, 125.000], ["M9", 374.955, 131.000], ["M9", 368.705, 119.000], ["M9", 368.705, 125.000], ["M9", 368.705, 131.000], ["M9", 431.205, 119.000], ["M9", 431.205, 125.000], ["M9", 431.205, 131.000], ["M9", 424.955, 119.000], ["M9", 424.955, 125.000], ["M9", 424.955, 131.000], ["M9", 418.705, 119.000], ["M9", 418.705, 125.000], ["M9", 418.705, 131.000], ["M9", 481.205, 119.000], ["M9", 481.205, 125.000], ["M9", 481.205, 131.000], ["M9", 474.955, 119.000], ["M9", 474.955, 125.000], ["M9", 474.955, 131.000], ["M9", 468.705, 119.000], ["M9", 468.705, 125.000], ["M9", 468.705, 131.000], ["M9", 31.205, 169.000], ["M9", 31.205, 175.000], ["M9", 31.205, 181.000], ["M9", 24.955, 169.000], ["M9", 24.955, 175.000], ["M9", 24.955, 181.000], ["M9", 18.705, 169.000], ["M9", 18.705, 175.000], ["M9", 18.705, 181.000], ["M9", 81.205, 169.000], ["M9", 81.205, 175.000], ["M9", 81.205, 181.000], ["M9", 74.955, 169.000], ["M9", 74.955, 175.000], ["M9", 74.955, 181.000], ["M9", 68.705, 169.000], ["M9", 68.705, 175.000], ["M9", 68.705, 181.000], ["M9", 131.205, 169.000], ["M9", 131.205, 175.000], ["M9", 131.205, 181.000], ["M9", 124.955, 169.000], ["M9", 124.955, 175.000], ["M9", 124.955, 181.000], ["M9", 118.705, 169.000], ["M9", 118.705, 175.000], ["M9", 118.705, 181.000], ["M9", 181.205, 169.000], ["M9", 181.205, 175.000], ["M9", 181.205, 181.000], ["M9", 174.955, 169.000], ["M9", 174.955, 175.000], ["M9", 174.955, 181.000], ["M9", 168.705, 169.000], ["M9", 168.705, 175.000], ["M9", 168.705, 181.000], ["M9", 231.205, 169.000], ["M9", 231.205, 175.000], ["M9", 231.205, 181.000], ["M9", 224.955, 169.000], ["M9", 224.955, 175.000], ["M9", 224.955, 181.000], ["M9", 218.705, 169.000], ["M9", 218.705, 175.000], ["M9", 218.705, 181.000], ["M9", 281.205, 169.000], ["M9", 281.205, 175.000], ["M9", 281.205, 181.000], ["M9", 274.955, 169.000], ["M9", 274.955, 175.000], ["M9", 274.955, 181.000], ["M9", 268.705, 169.000], ["M9", 268.705, 175.000], ["M9", 268.705, 181.000], ["M9", 331.205, 169.000], ["M9", 331.205, 175.000], ["M9", 331.205, 181.000], ["M9", 324.955, 169.000], ["M9", 324.955, 175.000], ["M9", 324.955, 181.000], ["M9", 318.705, 169.000], ["M9", 318.705, 175.000], ["M9", 318.705, 181.000], ["M9", 381.205, 169.000], ["M9", 381.205, 175.000], ["M9", 381.205, 181.000], ["M9", 374.955, 169.000], ["M9", 374.955, 175.000], ["M9", 374.955, 181.000], ["M9", 368.705, 169.000], ["M9", 368.705, 175.000], ["M9", 368.705, 181.000], ["M9", 431.205, 169.000], ["M9", 431.205, 175.000], ["M9", 431.205, 181.000], ["M9", 424.955, 169.000], ["M9", 424.955, 175.000], ["M9", 424.955, 181.000], ["M9", 418.705, 169.000], ["M9", 418.705, 175.000], ["M9", 418.705, 181.000], ["M9", 481.205, 169.000], ["M9", 481.205, 175.000], ["M9", 481.205, 181.000], ["M9", 474.955, 169.000], ["M9", 474.955, 175.000], ["M9", 474.955, 181.000], ["M9", 468.705, 169.000], ["M9", 468.705, 175.000], ["M9", 468.705, 181.000], ["M9", 31.205, 219.000], ["M9", 31.205, 225.000], ["M9", 31.205, 231.000], ["M9", 24.955, 219.000], ["M9", 24.955, 225.000], ["M9", 24.955, 231.000], ["M9", 18.705, 219.000], ["M9", 18.705, 225.000], ["M9", 18.705, 231.000], ["M9", 81.205, 219.000], ["M9", 81.205, 225.000], ["M9", 81.205, 231.000], ["M9", 74.955, 219.000], ["M9", 74.955, 225.000], ["M9", 74.955, 231.000], ["M9", 68.705, 219.000], ["M9", 68.705, 225.000], ["M9", 68.705, 231.000], ["M9", 131.205, 219.000], ["M9", 131.205, 225.000], ["M9", 131.205, 231.000], ["M9", 124.955, 219.000], ["M9", 124.955, 225.000], ["M9", 124.955, 231.000], ["M9", 118.705, 219.000], ["M9", 118.705, 225.000], ["M9", 118.705, 231.000], ["M9", 181.205, 219.000], ["M9", 181.205, 225.000], ["M9", 181.205, 231.000], ["M9", 174.955, 219.000], ["M9", 174.955, 225.000], ["M9", 174.955, 231.000], ["M9", 168.705, 219.000], ["M9", 168.705, 225.000], ["M9", 168.705, 231.000], ["M9", 231.205, 219.000], ["M9", 231.205, 225.000], ["M9", 231.205, 231.000], ["M9", 224.955, 219.000], ["M9", 224.955, 225.000], ["M9", 224.955, 231.000], ["M9", 218.705, 219.000], ["M9", 218.705, 225.000], ["M9", 218.705, 231.000], ["M9", 281.205, 219.000], ["M9", 281.205, 225.000], ["M9", 281.205, 231.000], ["M9", 274.955, 219.000], ["M9", 274.955, 225.000], ["M9", 274.955, 231.000], ["M9", 268.705, 219.000], ["M9", 268.705, 225.000], ["M9", 268.705, 231.000], ["M9", 331.205, 219.000], ["M9", 331.205, 225.000], ["M9", 331.205, 231.000], ["M9", 324.955, 219.000], ["M9", 324.955, 225.000], ["M9", 324.955, 231.000], ["M9", 318.705, 219.000], ["M9", 318.705, 225.000], ["M9", 318.705, 231.000], ["M9", 381.205, 219.000], ["M9", 381.205, 225.000], ["M9", 381.205, 231.000], ["M9", 374.955, 219.000], ["M9", 374.955, 225.000], ["M9", 374.955, 231.000], ["M9", 368.705, 219.000], ["M9", 368.705, 225.000], ["M9", 368.705, 231.000], ["M9", 431.205, 219.000], ["M9", 431.205, 225.000], ["M9", 431.205, 231.000], ["M9", 424.955, 219.000], ["M9", 424.955, 225.000], ["M9", 424.955, 231.000], ["M9", 418.705, 219.000], ["M9", 418.705, 225.000], ["M9", 418.705, 231.000], ["M9", 481.205, 219.000], ["M9", 481.205, 225.000], ["M9", 481.205, 231.000], ["M9", 474.955, 219.000], ["M9", 474.955, 225.000], ["M9", 474.955, 231.000], ["M9", 468.705, 219.000], ["M9", 468.705, 225.000], ["M9", 468.705, 231.000], ["M9", 31.205, 269.000], ["M9", 31.205, 275.000], ["M9", 31.205, 281.000], ["M9", 24.955, 269.000], ["M9", 24.955, 275.000], ["M9", 24.955, 281.000], ["M9", 18.705, 269.000], ["M9", 18.705, 275.000], ["M9", 18.705, 281.000], ["M9", 81.205, 269.000], ["M9", 81.205, 275.000], ["M9", 81.205, 281.000], ["M9", 74.955, 269.000], ["M9", 74.955, 275.000], ["M9", 74.955, 281.000], ["M9", 68.705, 269.000], ["M9", 68.705, 275.000], ["M9", 68.705, 281.000], ["M9", 131.205, 269.000], ["M9", 131.205, 275.000], ["M9", 131.205, 281.000], ["M9", 124.955, 269.000], ["M9", 124.955, 275.000], ["M9", 124.955, 281.000], ["M9", 118.705, 269.000], ["M9", 118.705, 275.000], ["M9", 118.705, 281.000], ["M9", 181.205, 269.000], ["M9", 181.205, 275.000], ["M9", 181.205, 281.000], ["M9", 174.955, 269.000], ["M9", 174.955, 275.000], ["M9", 174.955, 281.000], ["M9", 168.705, 269.000], ["M9", 168.705, 275.000], ["M9", 168.705, 281.000], ["M9", 231.205, 269.000], ["M9", 231.205, 275.000], ["M9", 231.205, 281.000], ["M9", 224.955, 269.000], ["M9", 224.955, 275.000], ["M9", 224.955, 281.000], ["M9", 218.705, 269.000], ["M9", 218.705, 275.000], ["M9", 218.705, 281.000], ["M9", 31.205, 319.000], ["M9", 31.205, 325.000], ["M9", 31.205, 331.000], ["M9", 24.955, 319.000], ["M9", 24.955, 325.000], ["M9", 24.955, 331.000], ["M9", 18.705, 319.000], ["M9", 18.705, 325.000], ["M9", 18.705, 331.000], ["M9", 81.205, 319.000], ["M9", 81.205, 325.000], ["M9", 81.205, 331.000], ["M9", 74.955, 319.000], ["M9", 74.955, 325.000], ["M9", 74.955, 331.000], ["M9", 68.705, 319.000], ["M9", 68.705, 325.000], ["M9", 68.705, 331.000], ["M9", 131.205, 319.000], ["M9", 131.205, 325.000], ["M9", 131.205, 331.000], ["M9", 124.955, 319.000], ["M9", 124.955, 325.000], ["M9", 124.955, 331.000], ["M9", 118.705, 319.000], ["M9", 118.705, 325.000], ["M9", 118.705, 331.000], ["M9", 181.205, 319.000], ["M9", 181.205, 325.000], ["M9", 181.205, 331.000], ["M9", 174.955, 319.000], ["M9", 174.955, 325.000], ["M9", 174.955, 331.000], ["M9", 168.705, 319.000], ["M9", 168.705, 325.000], ["M9", 168.705, 331.000], ["M9", 231.205, 319.000], ["M9", 231.205, 325.000], ["M9", 231.205, 331.000], ["M9", 224.955, 319.000], ["M9", 224.955, 325.000], ["M9", 224.955, 331.000], ["M9", 218.705, 319.000], ["M9", 218.705, 325.000], ["M9", 218.705, 331.000], ["M9", 31.205, 369.000], ["M9", 31.205, 375.000], ["M9", 31.205, 381.000], ["M9", 24.955, 369.000], ["M9", 24.955, 375.000], ["M9", 24.955, 381.000], ["M9", 18.705, 369.000], ["M9", 18.705, 375.000], ["M9", 18.705, 381.000], ["M9", 81.205, 369.000], ["M9", 81.205, 375.000], ["M9", 81.205, 381.000], ["M9", 74.955, 369.000], ["M9", 74.955, 375.000], ["M9", 74.955, 381.000], ["M9", 68.705, 369.000], ["M9", 68.705, 375.000], ["M9", 68.705, 381.000], ["M9", 131.205, 369.000], ["M9", 131.205, 375.000], ["M9", 131.205, 381.000], ["M9", 124.955, 369.000], ["M9", 124.955, 375.000], ["M9", 124.955, 381.000], ["M9", 118.705, 369.000], ["M9", 118.705, 375.000], ["M9", 118.705, 381.000], ["M9", 181.205, 369.000], ["M9", 181.205, 375.000], ["M9", 181.205, 381.000], ["M9", 174.955, 369.000], ["M9", 174.955, 375.000], ["M9", 174.955, 381.000], ["M9", 168.705, 369.000], ["M9", 168.705, 375.000], ["M9", 168.705, 381.000], ["M9", 231.205, 369.000], ["M9", 231.205, 375.000], ["M9", 231.205, 381.000], ["M9", 224.955, 369.000], ["M9", 224.955, 375.000], ["M9", 224.955, 381.000], ["M9", 218.705, 369.000], ["M9", 218.705, 375.000], ["M9", 218.705, 381.000], ["M9", 31.205, 419.000], ["M9", 31.205, 425.000], ["M9", 31.205, 431.000], ["M9", 24.955, 419.000], ["M9", 24.955, 425.000], ["M9", 24.955, 431.000], ["M9", 18.705, 419.000], ["M9", 18.705, 425.000], ["M9", 18.705, 431.000], ["M9", 81.205, 419.000], ["M9", 81.205, 425.000], ["M9", 81.205, 431.000], ["M9", 74.955, 419.000], ["M9", 74.955, 425.000], ["M9", 74.955, 431.000], ["M9", 68.705, 419.000], ["M9", 68.705, 425.000], ["M9", 68.705, 431.000], ["M9", 131.205, 419.000], ["M9", 131.205, 425.000], ["M9", 131.205, 431.000], ["M9", 124.955, 419.000], ["M9", 124.955, 425.000], ["M9", 124.955, 431.000], ["M9", 118.705, 419.000], ["M9", 118.705, 425.000], ["M9", 118.705, 431.000], ["M9", 181.205, 419.000], ["M9", 181.205, 425.000], ["M9", 181.205, 431.000], ["M9", 174.955, 419.000], ["M9", 174.955, 425.000], ["M9", 174.955, 431.000], ["M9", 168.705, 419.000], ["M9", 168.705, 425.000], ["M9", 168.705, 431.000], ["M9", 231.205, 419.000], ["M9", 231.205, 425.000], ["M9", 231.205, 431.000], ["M9", 224.955, 419.000], ["M9", 224.955, 425.000], ["M9", 224.955, 431.000], ["M9", 218.705, 419.000], ["M9", 218.705, 425.000], ["M9", 218.705, 431.000]]
sources.VSS = [["M9", 53.080, 44.000], ["M9", 53.080, 50.000], ["M9", 53.080, 56.000], ["M9", 46.830, 44.000], ["M9", 46.830, 50.000], ["M9", 46.830, 56.000], ["M9", 103.080, 44.000], ["M9", 103.080, 50.000], ["M9", 103.080, 56.000], ["M9", 96.830, 44.000], ["M9", 96.830, 50.000], ["M9", 96.830, 56.000], ["M9", 153.080, 44.000], ["M9", 153.080, 50.000], ["M9", 153.080, 56.000], ["M9", 146.830, 44.000], ["M9", 146.830, 50.000], ["M9", 146.830, 56.000], ["M9", 203.080, 44.000], ["M9", 203.080, 50.000], ["M9", 203.080, 56.000], ["M9", 196.830, 44.000], ["M9", 196.830, 50.000], ["M9", 196.830, 56.000], ["M9", 253.080, 44.000], ["M9", 253.080, 50.000], ["M9", 253.080, 56.000], ["M9", 246.830, 44.000], ["M9", 246.830, 50.000], ["M9", 246.830, 56.000], ["M9", 303.080, 44.000], ["M9", 303.080, 50.000], ["M9", 303.080, 56.000], ["M9", 296.830, 44.000], ["M9", 296.830, 50.000], ["M9", 296.830, 56.000], ["M9", 353.080, 44.000], ["M9", 353.080, 50.000], ["M9", 353.080, 56.000], ["M9", 346.830, 44.000], ["M9", 346.830, 50.000], ["M9", 346.830, 56.000], ["M9", 403.080, 44.000], ["M9", 403.080, 50.000], ["M9", 403.080, 56.000], ["M9", 396.830, 44.000], ["M9", 396.830, 50.000], ["M9", 396.830, 56.000], ["M9", 453.080, 44.000], ["M9", 453.080, 50.000], ["M9", 453.080, 56.000], ["M9", 446.830, 44.000], ["M9", 446.830, 50.000], ["M9", 446.830, 56.000], ["M9", 53.080, 94.000], ["M9", 53.080, 100.000], ["M9", 53.080, 106.000], ["M9", 46.830, 94.000], ["M9", 46.830, 100.000], ["M9", 46.830, 106.000], ["M9", 103.080, 94.000], ["M9", 103.080, 100.000], ["M9", 103.080, 106.000], ["M9", 96.830, 94.000], ["M9", 96.830, 100.000], ["M9", 96.830, 106.000], ["M9", 153.080, 94.000], ["M9", 153.080, 100.000], ["M9", 153.080, 106.000], ["M9", 146.830, 94.000], ["M9", 146.830, 100.000], ["M9", 146.830, 106.000], ["M9", 203.080, 94.000], ["M9", 203.080, 100.000], ["M9", 203.080, 106.000], ["M9", 196.830, 94.000], ["M9", 196.830, 100.000], ["M9", 196.830, 106.000], ["M9", 253.080, 94.000], ["M9", 253.080, 100.000], ["M9", 253.080, 106.000], ["M9", 246.830, 94.000], ["M9", 246.830, 100.000], ["M9", 246.830, 106.000], ["M9", 303.080, 94.000], ["M9", 303.080, 100.000], ["M9", 303.080, 106.000], ["M9", 296.830, 94.000], ["M9", 296.830, 100.000], ["M9", 296.830, 106.000], ["M9", 353.080, 94.000], ["M9", 353.080, 100.000], ["M9", 353.080, 106.000], ["M9", 346.830, 94.000], ["M9", 346.830, 100.000], ["M9", 346.830, 106.000], ["M9", 403.080, 94.000], ["M9", 403.080, 100.000], ["M9", 403.080, 106.000], ["M9", 396.830, 94.000], ["M9", 396.830, 100.000], ["M9", 396.830, 106.000], ["M9", 453.080, 94.000], ["M9", 453.080, 100.000], ["M9", 453.080, 106.000], ["M9", 446.830, 94.000], ["M9", 446.830, 100.000], ["M9", 446.830, 106.000], ["M9", 53.080, 144.000], ["M9", 53.080, 150.000], ["M9", 53.080, 156.000], ["M9", 46.830, 144.000], ["M9", 46.830, 150.000], ["M9", 46.830, 156.000], ["M9", 103.080, 144.000], ["M9", 103.080, 150.000], ["M9", 103.080, 156.000], ["M9", 96.830, 144.000], ["M9", 96.830, 150.000], ["M9", 96.830, 156.000], ["M9", 153.080, 144.000], ["M9", 153.080, 150.000], ["M9", 153.080, 156.000], ["M9", 146.830, 144.000], ["M9", 146.830, 150.000], ["M9", 146.830, 156.000], ["M9", 203.080, 144.000], ["M9", 203.080, 150.000], ["M9", 203.080, 156.000], ["M9", 196.830, 144.000], ["M9", 196.830, 150.000], ["M9", 196.830, 156.000], ["M9", 253.080, 144.000], ["M9", 253.080, 150.000], ["M9", 253.080, 156.000], ["M9", 246.830, 144.000], ["M9", 246.830, 150.000], ["M9", 246.830, 156.000], ["M9", 303.080, 144.000], ["M9", 303.080, 150.000], ["M9", 303.080, 156.000], ["M9", 296.830, 144.000], ["M9", 296.830, 150.000], ["M9", 296.830, 156.000], ["M9", 353.080, 144.000], ["M9", 353.080, 150.000], ["M9", 353.080, 156.000], ["M9", 346.830, 144.000], ["M9", 346.830, 150.000], ["M9", 346.830, 156.000], ["M9", 403.080, 144.000], ["M9", 403.080, 150.000], ["M9", 403.080, 156.000], ["M9", 396.830, 144.000], ["M9", 396.830, 150.000], ["M9", 396.830, 156.000], ["M9", 453.080, 144.000], ["M9", 453.080, 150.000], ["M9", 453.080, 156.000], ["M9", 446.830, 144.000], ["M9", 446.830, 150.000], ["M9", 446.830, 156.000], ["M9", 53.080, 194.000], ["M9", 53.080, 200.000], ["M9", 53.080, 206.000], ["M9", 46.830, 194.000], ["M9", 46.830, 200.000], ["M9", 46.830, 206.000], ["M9", 103.080, 194.000], ["M9", 103.080, 200.000], ["M9", 103.080, 206.000], ["M9", 96.830, 194.000], ["M9", 96.830, 200.000], ["M9", 96.830, 206.000], ["M9", 153.080, 194.000], ["M9", 153.080, 200.000], ["M9", 153.080, 206.000], ["M9", 146.830, 194.000], ["M9", 146.830, 200.000], ["M9", 146.830, 206.000], ["M9", 203.080, 194.000], ["M9", 203.080, 200.000], ["M9", 203.080, 206.000], ["M9", 196.830, 194.000], ["M9", 196.830, 200.000], ["M9", 196.830, 206.000], ["M9", 253.080, 194.000], ["M9", 253.080, 200.000], ["M9", 253.080, 206.000], ["M9", 246.830, 194.000], ["M9", 246.830, 200.000], ["M9", 246.830, 206.000], ["M9", 303.080, 194.000], ["M9", 303.080, 200.000], ["M9", 303.080, 206.000], ["M9", 296.830, 194.000], ["M9", 296.830, 200.000], ["M9", 296.830, 206.000], ["M9", 353.080, 194.000], ["M9", 353.080, 200.000], ["M9", 353.080, 206.000], ["M9", 346.830, 194.000], ["M9", 346.830, 200.000], ["M9", 346.830, 206.000], ["M9", 403.080, 194.000], ["M9", 403.080, 200.000], ["M9", 403.080, 206.000], ["M9", 396.830, 194.000], ["M9", 396.830, 200.000], ["M9", 396.830, 206.000], ["M9", 453.080, 194.000], ["M9", 453.080, 200.000], ["M9", 453.080, 206.000], ["M9", 446.830, 194.000], ["M9", 446.830, 200.000], ["M9", 446.830, 206.000], ["M9", 53.080, 244.000], ["M9", 53.080, 250.000], ["M9", 53.080, 256.000], ["M9", 46.830, 244.000], ["M9", 46.830, 250.000], ["M9", 46.830, 256.000], ["M9", 103.080, 244.000], ["M9", 103.080, 250.000], ["M9", 103.080, 256.000], ["M9", 96.830, 244.000], ["M9", 96.830, 250.000], ["M9", 96.830, 256.000], ["M9", 153.080, 244.000], ["M9", 153.080, 250.000], ["M9", 153.080, 256.000], ["M9", 146.830, 244.000], ["M9", 146.830, 250.000], ["M9", 146.830, 256.000], ["M9", 203.080, 244.000], ["M9", 203.080, 250.000], ["M9", 203.080, 256.000], ["M9", 196.830, 244.000], ["M9", 196.830, 250.000], ["M9", 196.830, 256.000], ["M9", 53.080, 294.000], ["M9", 53.080, 300.000], ["M9", 53.080, 306.000], ["M9", 46.830, 294.000], ["M9", 46.830, 300.000], ["M9", 46.830, 306.000], ["M9", 103.080, 294.000], ["M9", 103.080, 300.000], ["M9", 103.080, 306.000], ["M9", 96.830, 294.000], ["M9", 96.830, 300.000], ["M9", 96.830, 306.000], ["M9", 153.080, 294.000], ["M9", 153.080, 300.000], ["M9", 153.080, 306.000], ["M9", 146.830, 294.000], ["M9", 146.830, 300.000], ["M9", 146.830, 306.000], ["M9", 203.080, 294.000], ["M9", 203.080, 300.000], ["M9", 203.080, 306.000], ["M9", 196.830, 294.000], ["M9", 196.830, 300.000], ["M9", 196.830, 306.000], ["M9", 53.080, 344.000], ["M9", 53.080, 350.000], ["M9", 53.080, 356.000], ["M9", 46.830, 344.000], ["M9", 46.830, 350.000], ["M9", 46.830, 356.000], ["M9", 103.080, 344.000], ["M9", 103.080, 350.000], ["M9", 103.080, 356.000], ["M9", 96.830, 344.000], ["M9", 96.830, 350.000], ["M9", 96.830, 356.000], ["M9", 153.080, 344.000], ["M9", 153.080, 350.000], ["M9", 153.080, 356.000], ["M9", 146.830, 344.000], ["M9", 146.830, 350.000], ["M9", 146.830, 356.000], ["M9", 203.080, 344.000], ["M9", 203.080, 350.000], ["M9", 203.080, 356.000], ["M9", 196.830, 344.000], ["M9", 196.830, 350.000], ["M9", 196.830, 356.000], ["M9", 53.080, 394.000], ["M9", 53.080, 400.000], ["M9", 53.080, 406.000], ["M9", 46.830, 394.000], ["M9", 46.830, 400.000], ["M9", 46.830, 406.000], ["M9", 103.080, 394.000], ["M9", 103.080, 400.000], ["M9", 103.080, 406.000], ["M9", 96.830, 394.000], ["M9", 96.830, 400.000], ["M9", 96.830, 406.000], ["M9", 153.080, 394.000], ["M9", 153.080, 400.000], ["M9", 153.080, 406.000], ["M9", 146.830, 394.000], ["M9", 146.830, 400.000], ["M9", 146.830, 406.000], ["M9", 203.080, 394.000], ["M9", 203.080, 400.000], ["M9", 203.080, 406.000], ["M9", 196.830, 394.000], ["M9", 196.830, 400.000], ["M9", 196.830, 406.000], ["M9", 53.080, 444.000], ["M9", 53.080, 450.000], ["M9", 53.080, 456.000], ["M9", 46.830, 444.000], ["M9", 46.830, 450.000], ["M9", 46.830, 456.000], ["M9", 103.080, 444.000], ["M9", 103.080, 450.000], ["M9", 103.080, 456.000], ["M9", 96.830, 444.000], ["M9", 96.830, 450.000], ["M9", 96.830, 456.000], ["M9", 153.080, 444.000], ["M9", 153.080, 450.000], ["M9", 153.080, 456.000], ["M9", 146.830, 444.000], ["M9", 146.830, 450.000], ["M9", 146.830, 456.000], ["M9", 203.080, 444.000], ["M9", 203.080, 450.000], ["M9", 203.080, 456.000], ["M9", 196.830, 444.000], ["M9", 196.830, 450.000], ["M9", 196.830, 456.000]]
