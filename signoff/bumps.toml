# Bump feed points of the grid, written by flow/3_pdn.tcl
[power]
sources.VDD = [
  ["M9", 6.100, 11.560],
  ["M9", 11.300, 11.560],
  ["M9", 104.900, 11.560],
  ["M9", 110.100, 11.560],
  ["M9", 115.300, 11.560],
  ["M9", 203.700, 11.560],
  ["M9", 208.900, 11.560],
  ["M9", 214.100, 11.560],
  ["M9", 302.500, 11.560],
  ["M9", 307.700, 11.560],
  ["M9", 312.900, 11.560],
  ["M9", 401.300, 11.560],
  ["M9", 406.500, 11.560],
  ["M9", 411.700, 11.560],
  ["M9", 500.100, 11.560],
  ["M9", 505.300, 11.560],
  ["M9", 510.500, 11.560],
  ["M9", 515.700, 11.560],
  ["M9", 604.100, 11.560],
  ["M9", 609.300, 11.560],
  ["M9", 52.900, 61.560],
  ["M9", 58.100, 61.560],
  ["M9", 63.300, 61.560],
  ["M9", 151.700, 61.560],
  ["M9", 156.900, 61.560],
  ["M9", 162.100, 61.560],
  ["M9", 250.500, 61.560],
  ["M9", 255.700, 61.560],
  ["M9", 260.900, 61.560],
  ["M9", 354.500, 61.560],
  ["M9", 359.700, 61.560],
  ["M9", 364.900, 61.560],
  ["M9", 453.300, 61.560],
  ["M9", 458.500, 61.560],
  ["M9", 463.700, 61.560],
  ["M9", 552.100, 61.560],
  ["M9", 557.300, 61.560],
  ["M9", 562.500, 61.560],
  ["M9", 6.100, 111.560],
  ["M9", 11.300, 111.560],
  ["M9", 104.900, 111.560],
  ["M9", 110.100, 111.560],
  ["M9", 115.300, 111.560],
  ["M9", 203.700, 111.560],
  ["M9", 208.900, 111.560],
  ["M9", 214.100, 111.560],
  ["M9", 302.500, 111.560],
  ["M9", 307.700, 111.560],
  ["M9", 312.900, 111.560],
  ["M9", 401.300, 111.560],
  ["M9", 406.500, 111.560],
  ["M9", 411.700, 111.560],
  ["M9", 500.100, 111.560],
  ["M9", 505.300, 111.560],
  ["M9", 510.500, 111.560],
  ["M9", 515.700, 111.560],
  ["M9", 604.100, 111.560],
  ["M9", 609.300, 111.560]
]
sources.VSS = [
  ["M9", 50.300, 11.560],
  ["M9", 55.500, 11.560],
  ["M9", 60.700, 11.560],
  ["M9", 154.300, 11.560],
  ["M9", 159.500, 11.560],
  ["M9", 164.700, 11.560],
  ["M9", 253.100, 11.560],
  ["M9", 258.300, 11.560],
  ["M9", 263.500, 11.560],
  ["M9", 351.900, 11.560],
  ["M9", 357.100, 11.560],
  ["M9", 362.300, 11.560],
  ["M9", 450.700, 11.560],
  ["M9", 455.900, 11.560],
  ["M9", 461.100, 11.560],
  ["M9", 554.700, 11.560],
  ["M9", 559.900, 11.560],
  ["M9", 565.100, 11.560],
  ["M9", 3.500, 61.560],
  ["M9", 8.700, 61.560],
  ["M9", 13.900, 61.560],
  ["M9", 102.300, 61.560],
  ["M9", 107.500, 61.560],
  ["M9", 112.700, 61.560],
  ["M9", 201.100, 61.560],
  ["M9", 206.300, 61.560],
  ["M9", 211.500, 61.560],
  ["M9", 299.900, 61.560],
  ["M9", 305.100, 61.560],
  ["M9", 310.300, 61.560],
  ["M9", 315.500, 61.560],
  ["M9", 403.900, 61.560],
  ["M9", 409.100, 61.560],
  ["M9", 414.300, 61.560],
  ["M9", 502.700, 61.560],
  ["M9", 507.900, 61.560],
  ["M9", 513.100, 61.560],
  ["M9", 601.500, 61.560],
  ["M9", 606.700, 61.560],
  ["M9", 611.900, 61.560],
  ["M9", 50.300, 111.560],
  ["M9", 55.500, 111.560],
  ["M9", 60.700, 111.560],
  ["M9", 154.300, 111.560],
  ["M9", 159.500, 111.560],
  ["M9", 164.700, 111.560],
  ["M9", 253.100, 111.560],
  ["M9", 258.300, 111.560],
  ["M9", 263.500, 111.560],
  ["M9", 351.900, 111.560],
  ["M9", 357.100, 111.560],
  ["M9", 362.300, 111.560],
  ["M9", 450.700, 111.560],
  ["M9", 455.900, 111.560],
  ["M9", 461.100, 111.560],
  ["M9", 554.700, 111.560],
  ["M9", 559.900, 111.560],
  ["M9", 565.100, 111.560]
]
