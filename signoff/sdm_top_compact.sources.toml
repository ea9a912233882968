# Bump source points, written by flow/top/pdn.tcl and copied here by make sdm_top-sources.
[power]
sources.VDD = [
    ["M9", 14.615, 1.010],
    ["M9", 14.615, 3.010],
    ["M9", 14.615, 5.010],
    ["M9", 14.615, 7.010],
    ["M9", 14.615, 9.010],
    ["M9", 14.615, 11.010],
    ["M9", 14.615, 13.010],
    ["M9", 14.615, 15.010],
    ["M9", 14.615, 17.010],
    ["M9", 9.615, 1.010],
    ["M9", 9.615, 3.010],
    ["M9", 9.615, 5.010],
    ["M9", 9.615, 7.010],
    ["M9", 9.615, 9.010],
    ["M9", 9.615, 11.010],
    ["M9", 9.615, 13.010],
    ["M9", 9.615, 15.010],
    ["M9", 9.615, 17.010],
    ["M9", 4.615, 1.010],
    ["M9", 4.615, 3.010],
    ["M9", 4.615, 5.010],
    ["M9", 4.615, 7.010],
    ["M9", 4.615, 9.010],
    ["M9", 4.615, 11.010],
    ["M9", 4.615, 13.010],
    ["M9", 4.615, 15.010],
    ["M9", 4.615, 17.010],
    ["M9", 14.615, 51.010],
    ["M9", 14.615, 53.010],
    ["M9", 14.615, 55.010],
    ["M9", 14.615, 57.010],
    ["M9", 14.615, 59.010],
    ["M9", 14.615, 61.010],
    ["M9", 14.615, 63.010],
    ["M9", 14.615, 65.010],
    ["M9", 14.615, 67.010],
    ["M9", 9.615, 51.010],
    ["M9", 9.615, 53.010],
    ["M9", 9.615, 55.010],
    ["M9", 9.615, 57.010],
    ["M9", 9.615, 59.010],
    ["M9", 9.615, 61.010],
    ["M9", 9.615, 63.010],
    ["M9", 9.615, 65.010],
    ["M9", 9.615, 67.010],
    ["M9", 4.615, 51.010],
    ["M9", 4.615, 53.010],
    ["M9", 4.615, 55.010],
    ["M9", 4.615, 57.010],
    ["M9", 4.615, 59.010],
    ["M9", 4.615, 61.010],
    ["M9", 4.615, 63.010],
    ["M9", 4.615, 65.010],
    ["M9", 4.615, 67.010],
    ["M9", 14.615, 101.010],
    ["M9", 14.615, 103.010],
    ["M9", 14.615, 105.010],
    ["M9", 14.615, 107.010],
    ["M9", 14.615, 109.010],
    ["M9", 14.615, 111.010],
    ["M9", 14.615, 113.010],
    ["M9", 14.615, 115.010],
    ["M9", 14.615, 117.010],
    ["M9", 9.615, 101.010],
    ["M9", 9.615, 103.010],
    ["M9", 9.615, 105.010],
    ["M9", 9.615, 107.010],
    ["M9", 9.615, 109.010],
    ["M9", 9.615, 111.010],
    ["M9", 9.615, 113.010],
    ["M9", 9.615, 115.010],
    ["M9", 9.615, 117.010],
    ["M9", 4.615, 101.010],
    ["M9", 4.615, 103.010],
    ["M9", 4.615, 105.010],
    ["M9", 4.615, 107.010],
    ["M9", 4.615, 109.010],
    ["M9", 4.615, 111.010],
    ["M9", 4.615, 113.010],
    ["M9", 4.615, 115.010],
    ["M9", 4.615, 117.010],
    ["M9", 14.615, 151.010],
    ["M9", 14.615, 153.010],
    ["M9", 14.615, 155.010],
    ["M9", 14.615, 157.010],
    ["M9", 14.615, 159.010],
    ["M9", 14.615, 161.010],
    ["M9", 14.615, 163.010],
    ["M9", 14.615, 165.010],
    ["M9", 14.615, 167.010],
    ["M9", 9.615, 151.010],
    ["M9", 9.615, 153.010],
    ["M9", 9.615, 155.010],
    ["M9", 9.615, 157.010],
    ["M9", 9.615, 159.010],
    ["M9", 9.615, 161.010],
    ["M9", 9.615, 163.010],
    ["M9", 9.615, 165.010],
    ["M9", 9.615, 167.010],
    ["M9", 4.615, 151.010],
    ["M9", 4.615, 153.010],
    ["M9", 4.615, 155.010],
    ["M9", 4.615, 157.010],
    ["M9", 4.615, 159.010],
    ["M9", 4.615, 161.010],
    ["M9", 4.615, 163.010],
    ["M9", 4.615, 165.010],
    ["M9", 4.615, 167.010],
    ["M9", 14.615, 201.010],
    ["M9", 14.615, 203.010],
    ["M9", 14.615, 205.010],
    ["M9", 14.615, 207.010],
    ["M9", 14.615, 209.010],
    ["M9", 14.615, 211.010],
    ["M9", 14.615, 213.010],
    ["M9", 14.615, 215.010],
    ["M9", 14.615, 217.010],
    ["M9", 9.615, 201.010],
    ["M9", 9.615, 203.010],
    ["M9", 9.615, 205.010],
    ["M9", 9.615, 207.010],
    ["M9", 9.615, 209.010],
    ["M9", 9.615, 211.010],
    ["M9", 9.615, 213.010],
    ["M9", 9.615, 215.010],
    ["M9", 9.615, 217.010],
    ["M9", 4.615, 201.010],
    ["M9", 4.615, 203.010],
    ["M9", 4.615, 205.010],
    ["M9", 4.615, 207.010],
    ["M9", 4.615, 209.010],
    ["M9", 4.615, 211.010],
    ["M9", 4.615, 213.010],
    ["M9", 4.615, 215.010],
    ["M9", 4.615, 217.010],
    ["M9", 14.615, 251.010],
    ["M9", 14.615, 253.010],
    ["M9", 14.615, 255.010],
    ["M9", 14.615, 257.010],
    ["M9", 14.615, 259.010],
    ["M9", 14.615, 261.010],
    ["M9", 14.615, 263.010],
    ["M9", 14.615, 265.010],
    ["M9", 14.615, 267.010],
    ["M9", 9.615, 251.010],
    ["M9", 9.615, 253.010],
    ["M9", 9.615, 255.010],
    ["M9", 9.615, 257.010],
    ["M9", 9.615, 259.010],
    ["M9", 9.615, 261.010],
    ["M9", 9.615, 263.010],
    ["M9", 9.615, 265.010],
    ["M9", 9.615, 267.010],
    ["M9", 4.615, 251.010],
    ["M9", 4.615, 253.010],
    ["M9", 4.615, 255.010],
    ["M9", 4.615, 257.010],
    ["M9", 4.615, 259.010],
    ["M9", 4.615, 261.010],
    ["M9", 4.615, 263.010],
    ["M9", 4.615, 265.010],
    ["M9", 4.615, 267.010],
    ["M9", 14.615, 301.010],
    ["M9", 14.615, 303.010],
    ["M9", 14.615, 305.010],
    ["M9", 14.615, 307.010],
    ["M9", 14.615, 309.010],
    ["M9", 14.615, 311.010],
    ["M9", 14.615, 313.010],
    ["M9", 14.615, 315.010],
    ["M9", 14.615, 317.010],
    ["M9", 9.615, 301.010],
    ["M9", 9.615, 303.010],
    ["M9", 9.615, 305.010],
    ["M9", 9.615, 307.010],
    ["M9", 9.615, 309.010],
    ["M9", 9.615, 311.010],
    ["M9", 9.615, 313.010],
    ["M9", 9.615, 315.010],
    ["M9", 9.615, 317.010],
    ["M9", 4.615, 301.010],
    ["M9", 4.615, 303.010],
    ["M9", 4.615, 305.010],
    ["M9", 4.615, 307.010],
    ["M9", 4.615, 309.010],
    ["M9", 4.615, 311.010],
    ["M9", 4.615, 313.010],
    ["M9", 4.615, 315.010],
    ["M9", 4.615, 317.010],
    ["M9", 14.615, 351.010],
    ["M9", 14.615, 353.010],
    ["M9", 14.615, 355.010],
    ["M9", 14.615, 357.010],
    ["M9", 14.615, 359.010],
    ["M9", 14.615, 361.010],
    ["M9", 14.615, 363.010],
    ["M9", 14.615, 365.010],
    ["M9", 14.615, 367.010],
    ["M9", 9.615, 351.010],
    ["M9", 9.615, 353.010],
    ["M9", 9.615, 355.010],
    ["M9", 9.615, 357.010],
    ["M9", 9.615, 359.010],
    ["M9", 9.615, 361.010],
    ["M9", 9.615, 363.010],
    ["M9", 9.615, 365.010],
    ["M9", 9.615, 367.010],
    ["M9", 4.615, 351.010],
    ["M9", 4.615, 353.010],
    ["M9", 4.615, 355.010],
    ["M9", 4.615, 357.010],
    ["M9", 4.615, 359.010],
    ["M9", 4.615, 361.010],
    ["M9", 4.615, 363.010],
    ["M9", 4.615, 365.010],
    ["M9", 4.615, 367.010],
    ["M9", 14.615, 401.010],
    ["M9", 14.615, 403.010],
    ["M9", 14.615, 405.010],
    ["M9", 14.615, 407.010],
    ["M9", 14.615, 409.010],
    ["M9", 14.615, 411.010],
    ["M9", 14.615, 413.010],
    ["M9", 14.615, 415.010],
    ["M9", 14.615, 417.010],
    ["M9", 9.615, 401.010],
    ["M9", 9.615, 403.010],
    ["M9", 9.615, 405.010],
    ["M9", 9.615, 407.010],
    ["M9", 9.615, 409.010],
    ["M9", 9.615, 411.010],
    ["M9", 9.615, 413.010],
    ["M9", 9.615, 415.010],
    ["M9", 9.615, 417.010],
    ["M9", 4.615, 401.010],
    ["M9", 4.615, 403.010],
    ["M9", 4.615, 405.010],
    ["M9", 4.615, 407.010],
    ["M9", 4.615, 409.010],
    ["M9", 4.615, 411.010],
    ["M9", 4.615, 413.010],
    ["M9", 4.615, 415.010],
    ["M9", 4.615, 417.010],
    ["M9", 14.615, 451.010],
    ["M9", 14.615, 453.010],
    ["M9", 14.615, 455.010],
    ["M9", 14.615, 457.010],
    ["M9", 14.615, 459.010],
    ["M9", 14.615, 461.010],
    ["M9", 14.615, 463.010],
    ["M9", 14.615, 465.010],
    ["M9", 14.615, 467.010],
    ["M9", 9.615, 451.010],
    ["M9", 9.615, 453.010],
    ["M9", 9.615, 455.010],
    ["M9", 9.615, 457.010],
    ["M9", 9.615, 459.010],
    ["M9", 9.615, 461.010],
    ["M9", 9.615, 463.010],
    ["M9", 9.615, 465.010],
    ["M9", 9.615, 467.010],
    ["M9", 4.615, 451.010],
    ["M9", 4.615, 453.010],
    ["M9", 4.615, 455.010],
    ["M9", 4.615, 457.010],
    ["M9", 4.615, 459.010],
    ["M9", 4.615, 461.010],
    ["M9", 4.615, 463.010],
    ["M9", 4.615, 465.010],
    ["M9", 4.615, 467.010],
    ["M9", 64.615, 1.010],
    ["M9", 64.615, 3.010],
    ["M9", 64.615, 5.010],
    ["M9", 64.615, 7.010],
    ["M9", 64.615, 9.010],
    ["M9", 64.615, 11.010],
    ["M9", 64.615, 13.010],
    ["M9", 64.615, 15.010],
    ["M9", 64.615, 17.010],
    ["M9", 59.615, 1.010],
    ["M9", 59.615, 3.010],
    ["M9", 59.615, 5.010],
    ["M9", 59.615, 7.010],
    ["M9", 59.615, 9.010],
    ["M9", 59.615, 11.010],
    ["M9", 59.615, 13.010],
    ["M9", 59.615, 15.010],
    ["M9", 59.615, 17.010],
    ["M9", 54.615, 1.010],
    ["M9", 54.615, 3.010],
    ["M9", 54.615, 5.010],
    ["M9", 54.615, 7.010],
    ["M9", 54.615, 9.010],
    ["M9", 54.615, 11.010],
    ["M9", 54.615, 13.010],
    ["M9", 54.615, 15.010],
    ["M9", 54.615, 17.010],
    ["M9", 64.615, 51.010],
    ["M9", 64.615, 53.010],
    ["M9", 64.615, 55.010],
    ["M9", 64.615, 57.010],
    ["M9", 64.615, 59.010],
    ["M9", 64.615, 61.010],
    ["M9", 64.615, 63.010],
    ["M9", 64.615, 65.010],
    ["M9", 64.615, 67.010],
    ["M9", 59.615, 51.010],
    ["M9", 59.615, 53.010],
    ["M9", 59.615, 55.010],
    ["M9", 59.615, 57.010],
    ["M9", 59.615, 59.010],
    ["M9", 59.615, 61.010],
    ["M9", 59.615, 63.010],
    ["M9", 59.615, 65.010],
    ["M9", 59.615, 67.010],
    ["M9", 54.615, 51.010],
    ["M9", 54.615, 53.010],
    ["M9", 54.615, 55.010],
    ["M9", 54.615, 57.010],
    ["M9", 54.615, 59.010],
    ["M9", 54.615, 61.010],
    ["M9", 54.615, 63.010],
    ["M9", 54.615, 65.010],
    ["M9", 54.615, 67.010],
    ["M9", 64.615, 101.010],
    ["M9", 64.615, 103.010],
    ["M9", 64.615, 105.010],
    ["M9", 64.615, 107.010],
    ["M9", 64.615, 109.010],
    ["M9", 64.615, 111.010],
    ["M9", 64.615, 113.010],
    ["M9", 64.615, 115.010],
    ["M9", 64.615, 117.010],
    ["M9", 59.615, 101.010],
    ["M9", 59.615, 103.010],
    ["M9", 59.615, 105.010],
    ["M9", 59.615, 107.010],
    ["M9", 59.615, 109.010],
    ["M9", 59.615, 111.010],
    ["M9", 59.615, 113.010],
    ["M9", 59.615, 115.010],
    ["M9", 59.615, 117.010],
    ["M9", 54.615, 101.010],
    ["M9", 54.615, 103.010],
    ["M9", 54.615, 105.010],
    ["M9", 54.615, 107.010],
    ["M9", 54.615, 109.010],
    ["M9", 54.615, 111.010],
    ["M9", 54.615, 113.010],
    ["M9", 54.615, 115.010],
    ["M9", 54.615, 117.010],
    ["M9", 64.615, 151.010],
    ["M9", 64.615, 153.010],
    ["M9", 64.615, 155.010],
    ["M9", 64.615, 157.010],
    ["M9", 64.615, 159.010],
    ["M9", 64.615, 161.010],
    ["M9", 64.615, 163.010],
    ["M9", 64.615, 165.010],
    ["M9", 64.615, 167.010],
    ["M9", 59.615, 151.010],
    ["M9", 59.615, 153.010],
    ["M9", 59.615, 155.010],
    ["M9", 59.615, 157.010],
    ["M9", 59.615, 159.010],
    ["M9", 59.615, 161.010],
    ["M9", 59.615, 163.010],
    ["M9", 59.615, 165.010],
    ["M9", 59.615, 167.010],
    ["M9", 54.615, 151.010],
    ["M9", 54.615, 153.010],
    ["M9", 54.615, 155.010],
    ["M9", 54.615, 157.010],
    ["M9", 54.615, 159.010],
    ["M9", 54.615, 161.010],
    ["M9", 54.615, 163.010],
    ["M9", 54.615, 165.010],
    ["M9", 54.615, 167.010],
    ["M9", 64.615, 201.010],
    ["M9", 64.615, 203.010],
    ["M9", 64.615, 205.010],
    ["M9", 64.615, 207.010],
    ["M9", 64.615, 209.010],
    ["M9", 64.615, 211.010],
    ["M9", 64.615, 213.010],
    ["M9", 64.615, 215.010],
    ["M9", 64.615, 217.010],
    ["M9", 59.615, 201.010],
    ["M9", 59.615, 203.010],
    ["M9", 59.615, 205.010],
    ["M9", 59.615, 207.010],
    ["M9", 59.615, 209.010],
    ["M9", 59.615, 211.010],
    ["M9", 59.615, 213.010],
    ["M9", 59.615, 215.010],
    ["M9", 59.615, 217.010],
    ["M9", 54.615, 201.010],
    ["M9", 54.615, 203.010],
    ["M9", 54.615, 205.010],
    ["M9", 54.615, 207.010],
    ["M9", 54.615, 209.010],
    ["M9", 54.615, 211.010],
    ["M9", 54.615, 213.010],
    ["M9", 54.615, 215.010],
    ["M9", 54.615, 217.010],
    ["M9", 64.615, 251.010],
    ["M9", 64.615, 253.010],
    ["M9", 64.615, 255.010],
    ["M9", 64.615, 257.010],
    ["M9", 64.615, 259.010],
    ["M9", 64.615, 261.010],
    ["M9", 64.615, 263.010],
    ["M9", 64.615, 265.010],
    ["M9", 64.615, 267.010],
    ["M9", 59.615, 251.010],
    ["M9", 59.615, 253.010],
    ["M9", 59.615, 255.010],
    ["M9", 59.615, 257.010],
    ["M9", 59.615, 259.010],
    ["M9", 59.615, 261.010],
    ["M9", 59.615, 263.010],
    ["M9", 59.615, 265.010],
    ["M9", 59.615, 267.010],
    ["M9", 54.615, 251.010],
    ["M9", 54.615, 253.010],
    ["M9", 54.615, 255.010],
    ["M9", 54.615, 257.010],
    ["M9", 54.615, 259.010],
    ["M9", 54.615, 261.010],
    ["M9", 54.615, 263.010],
    ["M9", 54.615, 265.010],
    ["M9", 54.615, 267.010],
    ["M9", 64.615, 301.010],
    ["M9", 64.615, 303.010],
    ["M9", 64.615, 305.010],
    ["M9", 64.615, 307.010],
    ["M9", 64.615, 309.010],
    ["M9", 64.615, 311.010],
    ["M9", 64.615, 313.010],
    ["M9", 64.615, 315.010],
    ["M9", 64.615, 317.010],
    ["M9", 59.615, 301.010],
    ["M9", 59.615, 303.010],
    ["M9", 59.615, 305.010],
    ["M9", 59.615, 307.010],
    ["M9", 59.615, 309.010],
    ["M9", 59.615, 311.010],
    ["M9", 59.615, 313.010],
    ["M9", 59.615, 315.010],
    ["M9", 59.615, 317.010],
    ["M9", 54.615, 301.010],
    ["M9", 54.615, 303.010],
    ["M9", 54.615, 305.010],
    ["M9", 54.615, 307.010],
    ["M9", 54.615, 309.010],
    ["M9", 54.615, 311.010],
    ["M9", 54.615, 313.010],
    ["M9", 54.615, 315.010],
    ["M9", 54.615, 317.010],
    ["M9", 64.615, 351.010],
    ["M9", 64.615, 353.010],
    ["M9", 64.615, 355.010],
    ["M9", 64.615, 357.010],
    ["M9", 64.615, 359.010],
    ["M9", 64.615, 361.010],
    ["M9", 64.615, 363.010],
    ["M9", 64.615, 365.010],
    ["M9", 64.615, 367.010],
    ["M9", 59.615, 351.010],
    ["M9", 59.615, 353.010],
    ["M9", 59.615, 355.010],
    ["M9", 59.615, 357.010],
    ["M9", 59.615, 359.010],
    ["M9", 59.615, 361.010],
    ["M9", 59.615, 363.010],
    ["M9", 59.615, 365.010],
    ["M9", 59.615, 367.010],
    ["M9", 54.615, 351.010],
    ["M9", 54.615, 353.010],
    ["M9", 54.615, 355.010],
    ["M9", 54.615, 357.010],
    ["M9", 54.615, 359.010],
    ["M9", 54.615, 361.010],
    ["M9", 54.615, 363.010],
    ["M9", 54.615, 365.010],
    ["M9", 54.615, 367.010],
    ["M9", 64.615, 401.010],
    ["M9", 64.615, 403.010],
    ["M9", 64.615, 405.010],
    ["M9", 64.615, 407.010],
    ["M9", 64.615, 409.010],
    ["M9", 64.615, 411.010],
    ["M9", 64.615, 413.010],
    ["M9", 64.615, 415.010],
    ["M9", 64.615, 417.010],
    ["M9", 59.615, 401.010],
    ["M9", 59.615, 403.010],
    ["M9", 59.615, 405.010],
    ["M9", 59.615, 407.010],
    ["M9", 59.615, 409.010],
    ["M9", 59.615, 411.010],
    ["M9", 59.615, 413.010],
    ["M9", 59.615, 415.010],
    ["M9", 59.615, 417.010],
    ["M9", 54.615, 401.010],
    ["M9", 54.615, 403.010],
    ["M9", 54.615, 405.010],
    ["M9", 54.615, 407.010],
    ["M9", 54.615, 409.010],
    ["M9", 54.615, 411.010],
    ["M9", 54.615, 413.010],
    ["M9", 54.615, 415.010],
    ["M9", 54.615, 417.010],
    ["M9", 64.615, 451.010],
    ["M9", 64.615, 453.010],
    ["M9", 64.615, 455.010],
    ["M9", 64.615, 457.010],
    ["M9", 64.615, 459.010],
    ["M9", 64.615, 461.010],
    ["M9", 64.615, 463.010],
    ["M9", 64.615, 465.010],
    ["M9", 64.615, 467.010],
    ["M9", 59.615, 451.010],
    ["M9", 59.615, 453.010],
    ["M9", 59.615, 455.010],
    ["M9", 59.615, 457.010],
    ["M9", 59.615, 459.010],
    ["M9", 59.615, 461.010],
    ["M9", 59.615, 463.010],
    ["M9", 59.615, 465.010],
    ["M9", 59.615, 467.010],
    ["M9", 54.615, 451.010],
    ["M9", 54.615, 453.010],
    ["M9", 54.615, 455.010],
    ["M9", 54.615, 457.010],
    ["M9", 54.615, 459.010],
    ["M9", 54.615, 461.010],
    ["M9", 54.615, 463.010],
    ["M9", 54.615, 465.010],
    ["M9", 54.615, 467.010],
]
sources.VSS = [
    ["M9", 42.115, 26.010],
    ["M9", 42.115, 28.010],
    ["M9", 42.115, 30.010],
    ["M9", 42.115, 32.010],
    ["M9", 42.115, 34.010],
    ["M9", 42.115, 36.010],
    ["M9", 42.115, 38.010],
    ["M9", 42.115, 40.010],
    ["M9", 42.115, 42.010],
    ["M9", 37.115, 26.010],
    ["M9", 37.115, 28.010],
    ["M9", 37.115, 30.010],
    ["M9", 37.115, 32.010],
    ["M9", 37.115, 34.010],
    ["M9", 37.115, 36.010],
    ["M9", 37.115, 38.010],
    ["M9", 37.115, 40.010],
    ["M9", 37.115, 42.010],
    ["M9", 32.115, 26.010],
    ["M9", 32.115, 28.010],
    ["M9", 32.115, 30.010],
    ["M9", 32.115, 32.010],
    ["M9", 32.115, 34.010],
    ["M9", 32.115, 36.010],
    ["M9", 32.115, 38.010],
    ["M9", 32.115, 40.010],
    ["M9", 32.115, 42.010],
    ["M9", 27.115, 26.010],
    ["M9", 27.115, 28.010],
    ["M9", 27.115, 30.010],
    ["M9", 27.115, 32.010],
    ["M9", 27.115, 34.010],
    ["M9", 27.115, 36.010],
    ["M9", 27.115, 38.010],
    ["M9", 27.115, 40.010],
    ["M9", 27.115, 42.010],
    ["M9", 42.115, 76.010],
    ["M9", 42.115, 78.010],
    ["M9", 42.115, 80.010],
    ["M9", 42.115, 82.010],
    ["M9", 42.115, 84.010],
    ["M9", 42.115, 86.010],
    ["M9", 42.115, 88.010],
    ["M9", 42.115, 90.010],
    ["M9", 42.115, 92.010],
    ["M9", 37.115, 76.010],
    ["M9", 37.115, 78.010],
    ["M9", 37.115, 80.010],
    ["M9", 37.115, 82.010],
    ["M9", 37.115, 84.010],
    ["M9", 37.115, 86.010],
    ["M9", 37.115, 88.010],
    ["M9", 37.115, 90.010],
    ["M9", 37.115, 92.010],
    ["M9", 32.115, 76.010],
    ["M9", 32.115, 78.010],
    ["M9", 32.115, 80.010],
    ["M9", 32.115, 82.010],
    ["M9", 32.115, 84.010],
    ["M9", 32.115, 86.010],
    ["M9", 32.115, 88.010],
    ["M9", 32.115, 90.010],
    ["M9", 32.115, 92.010],
    ["M9", 27.115, 76.010],
    ["M9", 27.115, 78.010],
    ["M9", 27.115, 80.010],
    ["M9", 27.115, 82.010],
    ["M9", 27.115, 84.010],
    ["M9", 27.115, 86.010],
    ["M9", 27.115, 88.010],
    ["M9", 27.115, 90.010],
    ["M9", 27.115, 92.010],
    ["M9", 42.115, 126.010],
    ["M9", 42.115, 128.010],
    ["M9", 42.115, 130.010],
    ["M9", 42.115, 132.010],
    ["M9", 42.115, 134.010],
    ["M9", 42.115, 136.010],
    ["M9", 42.115, 138.010],
    ["M9", 42.115, 140.010],
    ["M9", 42.115, 142.010],
    ["M9", 37.115, 126.010],
    ["M9", 37.115, 128.010],
    ["M9", 37.115, 130.010],
    ["M9", 37.115, 132.010],
    ["M9", 37.115, 134.010],
    ["M9", 37.115, 136.010],
    ["M9", 37.115, 138.010],
    ["M9", 37.115, 140.010],
    ["M9", 37.115, 142.010],
    ["M9", 32.115, 126.010],
    ["M9", 32.115, 128.010],
    ["M9", 32.115, 130.010],
    ["M9", 32.115, 132.010],
    ["M9", 32.115, 134.010],
    ["M9", 32.115, 136.010],
    ["M9", 32.115, 138.010],
    ["M9", 32.115, 140.010],
    ["M9", 32.115, 142.010],
    ["M9", 27.115, 126.010],
    ["M9", 27.115, 128.010],
    ["M9", 27.115, 130.010],
    ["M9", 27.115, 132.010],
    ["M9", 27.115, 134.010],
    ["M9", 27.115, 136.010],
    ["M9", 27.115, 138.010],
    ["M9", 27.115, 140.010],
    ["M9", 27.115, 142.010],
    ["M9", 42.115, 176.010],
    ["M9", 42.115, 178.010],
    ["M9", 42.115, 180.010],
    ["M9", 42.115, 182.010],
    ["M9", 42.115, 184.010],
    ["M9", 42.115, 186.010],
    ["M9", 42.115, 188.010],
    ["M9", 42.115, 190.010],
    ["M9", 42.115, 192.010],
    ["M9", 37.115, 176.010],
    ["M9", 37.115, 178.010],
    ["M9", 37.115, 180.010],
    ["M9", 37.115, 182.010],
    ["M9", 37.115, 184.010],
    ["M9", 37.115, 186.010],
    ["M9", 37.115, 188.010],
    ["M9", 37.115, 190.010],
    ["M9", 37.115, 192.010],
    ["M9", 32.115, 176.010],
    ["M9", 32.115, 178.010],
    ["M9", 32.115, 180.010],
    ["M9", 32.115, 182.010],
    ["M9", 32.115, 184.010],
    ["M9", 32.115, 186.010],
    ["M9", 32.115, 188.010],
    ["M9", 32.115, 190.010],
    ["M9", 32.115, 192.010],
    ["M9", 27.115, 176.010],
    ["M9", 27.115, 178.010],
    ["M9", 27.115, 180.010],
    ["M9", 27.115, 182.010],
    ["M9", 27.115, 184.010],
    ["M9", 27.115, 186.010],
    ["M9", 27.115, 188.010],
    ["M9", 27.115, 190.010],
    ["M9", 27.115, 192.010],
    ["M9", 42.115, 226.010],
    ["M9", 42.115, 228.010],
    ["M9", 42.115, 230.010],
    ["M9", 42.115, 232.010],
    ["M9", 42.115, 234.010],
    ["M9", 42.115, 236.010],
    ["M9", 42.115, 238.010],
    ["M9", 42.115, 240.010],
    ["M9", 42.115, 242.010],
    ["M9", 37.115, 226.010],
    ["M9", 37.115, 228.010],
    ["M9", 37.115, 230.010],
    ["M9", 37.115, 232.010],
    ["M9", 37.115, 234.010],
    ["M9", 37.115, 236.010],
    ["M9", 37.115, 238.010],
    ["M9", 37.115, 240.010],
    ["M9", 37.115, 242.010],
    ["M9", 32.115, 226.010],
    ["M9", 32.115, 228.010],
    ["M9", 32.115, 230.010],
    ["M9", 32.115, 232.010],
    ["M9", 32.115, 234.010],
    ["M9", 32.115, 236.010],
    ["M9", 32.115, 238.010],
    ["M9", 32.115, 240.010],
    ["M9", 32.115, 242.010],
    ["M9", 27.115, 226.010],
    ["M9", 27.115, 228.010],
    ["M9", 27.115, 230.010],
    ["M9", 27.115, 232.010],
    ["M9", 27.115, 234.010],
    ["M9", 27.115, 236.010],
    ["M9", 27.115, 238.010],
    ["M9", 27.115, 240.010],
    ["M9", 27.115, 242.010],
    ["M9", 42.115, 276.010],
    ["M9", 42.115, 278.010],
    ["M9", 42.115, 280.010],
    ["M9", 42.115, 282.010],
    ["M9", 42.115, 284.010],
    ["M9", 42.115, 286.010],
    ["M9", 42.115, 288.010],
    ["M9", 42.115, 290.010],
    ["M9", 42.115, 292.010],
    ["M9", 37.115, 276.010],
    ["M9", 37.115, 278.010],
    ["M9", 37.115, 280.010],
    ["M9", 37.115, 282.010],
    ["M9", 37.115, 284.010],
    ["M9", 37.115, 286.010],
    ["M9", 37.115, 288.010],
    ["M9", 37.115, 290.010],
    ["M9", 37.115, 292.010],
    ["M9", 32.115, 276.010],
    ["M9", 32.115, 278.010],
    ["M9", 32.115, 280.010],
    ["M9", 32.115, 282.010],
    ["M9", 32.115, 284.010],
    ["M9", 32.115, 286.010],
    ["M9", 32.115, 288.010],
    ["M9", 32.115, 290.010],
    ["M9", 32.115, 292.010],
    ["M9", 27.115, 276.010],
    ["M9", 27.115, 278.010],
    ["M9", 27.115, 280.010],
    ["M9", 27.115, 282.010],
    ["M9", 27.115, 284.010],
    ["M9", 27.115, 286.010],
    ["M9", 27.115, 288.010],
    ["M9", 27.115, 290.010],
    ["M9", 27.115, 292.010],
    ["M9", 42.115, 326.010],
    ["M9", 42.115, 328.010],
    ["M9", 42.115, 330.010],
    ["M9", 42.115, 332.010],
    ["M9", 42.115, 334.010],
    ["M9", 42.115, 336.010],
    ["M9", 42.115, 338.010],
    ["M9", 42.115, 340.010],
    ["M9", 42.115, 342.010],
    ["M9", 37.115, 326.010],
    ["M9", 37.115, 328.010],
    ["M9", 37.115, 330.010],
    ["M9", 37.115, 332.010],
    ["M9", 37.115, 334.010],
    ["M9", 37.115, 336.010],
    ["M9", 37.115, 338.010],
    ["M9", 37.115, 340.010],
    ["M9", 37.115, 342.010],
    ["M9", 32.115, 326.010],
    ["M9", 32.115, 328.010],
    ["M9", 32.115, 330.010],
    ["M9", 32.115, 332.010],
    ["M9", 32.115, 334.010],
    ["M9", 32.115, 336.010],
    ["M9", 32.115, 338.010],
    ["M9", 32.115, 340.010],
    ["M9", 32.115, 342.010],
    ["M9", 27.115, 326.010],
    ["M9", 27.115, 328.010],
    ["M9", 27.115, 330.010],
    ["M9", 27.115, 332.010],
    ["M9", 27.115, 334.010],
    ["M9", 27.115, 336.010],
    ["M9", 27.115, 338.010],
    ["M9", 27.115, 340.010],
    ["M9", 27.115, 342.010],
    ["M9", 42.115, 376.010],
    ["M9", 42.115, 378.010],
    ["M9", 42.115, 380.010],
    ["M9", 42.115, 382.010],
    ["M9", 42.115, 384.010],
    ["M9", 42.115, 386.010],
    ["M9", 42.115, 388.010],
    ["M9", 42.115, 390.010],
    ["M9", 42.115, 392.010],
    ["M9", 37.115, 376.010],
    ["M9", 37.115, 378.010],
    ["M9", 37.115, 380.010],
    ["M9", 37.115, 382.010],
    ["M9", 37.115, 384.010],
    ["M9", 37.115, 386.010],
    ["M9", 37.115, 388.010],
    ["M9", 37.115, 390.010],
    ["M9", 37.115, 392.010],
    ["M9", 32.115, 376.010],
    ["M9", 32.115, 378.010],
    ["M9", 32.115, 380.010],
    ["M9", 32.115, 382.010],
    ["M9", 32.115, 384.010],
    ["M9", 32.115, 386.010],
    ["M9", 32.115, 388.010],
    ["M9", 32.115, 390.010],
    ["M9", 32.115, 392.010],
    ["M9", 27.115, 376.010],
    ["M9", 27.115, 378.010],
    ["M9", 27.115, 380.010],
    ["M9", 27.115, 382.010],
    ["M9", 27.115, 384.010],
    ["M9", 27.115, 386.010],
    ["M9", 27.115, 388.010],
    ["M9", 27.115, 390.010],
    ["M9", 27.115, 392.010],
    ["M9", 42.115, 426.010],
    ["M9", 42.115, 428.010],
    ["M9", 42.115, 430.010],
    ["M9", 42.115, 432.010],
    ["M9", 42.115, 434.010],
    ["M9", 42.115, 436.010],
    ["M9", 42.115, 438.010],
    ["M9", 42.115, 440.010],
    ["M9", 42.115, 442.010],
    ["M9", 37.115, 426.010],
    ["M9", 37.115, 428.010],
    ["M9", 37.115, 430.010],
    ["M9", 37.115, 432.010],
    ["M9", 37.115, 434.010],
    ["M9", 37.115, 436.010],
    ["M9", 37.115, 438.010],
    ["M9", 37.115, 440.010],
    ["M9", 37.115, 442.010],
    ["M9", 32.115, 426.010],
    ["M9", 32.115, 428.010],
    ["M9", 32.115, 430.010],
    ["M9", 32.115, 432.010],
    ["M9", 32.115, 434.010],
    ["M9", 32.115, 436.010],
    ["M9", 32.115, 438.010],
    ["M9", 32.115, 440.010],
    ["M9", 32.115, 442.010],
    ["M9", 27.115, 426.010],
    ["M9", 27.115, 428.010],
    ["M9", 27.115, 430.010],
    ["M9", 27.115, 432.010],
    ["M9", 27.115, 434.010],
    ["M9", 27.115, 436.010],
    ["M9", 27.115, 438.010],
    ["M9", 27.115, 440.010],
    ["M9", 27.115, 442.010],
    ["M9", 42.115, 476.010],
    ["M9", 42.115, 478.010],
    ["M9", 42.115, 480.010],
    ["M9", 42.115, 482.010],
    ["M9", 42.115, 484.010],
    ["M9", 42.115, 486.010],
    ["M9", 42.115, 488.010],
    ["M9", 42.115, 490.010],
    ["M9", 42.115, 492.010],
    ["M9", 37.115, 476.010],
    ["M9", 37.115, 478.010],
    ["M9", 37.115, 480.010],
    ["M9", 37.115, 482.010],
    ["M9", 37.115, 484.010],
    ["M9", 37.115, 486.010],
    ["M9", 37.115, 488.010],
    ["M9", 37.115, 490.010],
    ["M9", 37.115, 492.010],
    ["M9", 32.115, 476.010],
    ["M9", 32.115, 478.010],
    ["M9", 32.115, 480.010],
    ["M9", 32.115, 482.010],
    ["M9", 32.115, 484.010],
    ["M9", 32.115, 486.010],
    ["M9", 32.115, 488.010],
    ["M9", 32.115, 490.010],
    ["M9", 32.115, 492.010],
    ["M9", 27.115, 476.010],
    ["M9", 27.115, 478.010],
    ["M9", 27.115, 480.010],
    ["M9", 27.115, 482.010],
    ["M9", 27.115, 484.010],
    ["M9", 27.115, 486.010],
    ["M9", 27.115, 488.010],
    ["M9", 27.115, 490.010],
    ["M9", 27.115, 492.010],
    ["M9", 92.115, 26.010],
    ["M9", 92.115, 28.010],
    ["M9", 92.115, 30.010],
    ["M9", 92.115, 32.010],
    ["M9", 92.115, 34.010],
    ["M9", 92.115, 36.010],
    ["M9", 92.115, 38.010],
    ["M9", 92.115, 40.010],
    ["M9", 92.115, 42.010],
    ["M9", 87.115, 26.010],
    ["M9", 87.115, 28.010],
    ["M9", 87.115, 30.010],
    ["M9", 87.115, 32.010],
    ["M9", 87.115, 34.010],
    ["M9", 87.115, 36.010],
    ["M9", 87.115, 38.010],
    ["M9", 87.115, 40.010],
    ["M9", 87.115, 42.010],
    ["M9", 82.115, 26.010],
    ["M9", 82.115, 28.010],
    ["M9", 82.115, 30.010],
    ["M9", 82.115, 32.010],
    ["M9", 82.115, 34.010],
    ["M9", 82.115, 36.010],
    ["M9", 82.115, 38.010],
    ["M9", 82.115, 40.010],
    ["M9", 82.115, 42.010],
    ["M9", 77.115, 26.010],
    ["M9", 77.115, 28.010],
    ["M9", 77.115, 30.010],
    ["M9", 77.115, 32.010],
    ["M9", 77.115, 34.010],
    ["M9", 77.115, 36.010],
    ["M9", 77.115, 38.010],
    ["M9", 77.115, 40.010],
    ["M9", 77.115, 42.010],
    ["M9", 92.115, 76.010],
    ["M9", 92.115, 78.010],
    ["M9", 92.115, 80.010],
    ["M9", 92.115, 82.010],
    ["M9", 92.115, 84.010],
    ["M9", 92.115, 86.010],
    ["M9", 92.115, 88.010],
    ["M9", 92.115, 90.010],
    ["M9", 92.115, 92.010],
    ["M9", 87.115, 76.010],
    ["M9", 87.115, 78.010],
    ["M9", 87.115, 80.010],
    ["M9", 87.115, 82.010],
    ["M9", 87.115, 84.010],
    ["M9", 87.115, 86.010],
    ["M9", 87.115, 88.010],
    ["M9", 87.115, 90.010],
    ["M9", 87.115, 92.010],
    ["M9", 82.115, 76.010],
    ["M9", 82.115, 78.010],
    ["M9", 82.115, 80.010],
    ["M9", 82.115, 82.010],
    ["M9", 82.115, 84.010],
    ["M9", 82.115, 86.010],
    ["M9", 82.115, 88.010],
    ["M9", 82.115, 90.010],
    ["M9", 82.115, 92.010],
    ["M9", 77.115, 76.010],
    ["M9", 77.115, 78.010],
    ["M9", 77.115, 80.010],
    ["M9", 77.115, 82.010],
    ["M9", 77.115, 84.010],
    ["M9", 77.115, 86.010],
    ["M9", 77.115, 88.010],
    ["M9", 77.115, 90.010],
    ["M9", 77.115, 92.010],
    ["M9", 92.115, 126.010],
    ["M9", 92.115, 128.010],
    ["M9", 92.115, 130.010],
    ["M9", 92.115, 132.010],
    ["M9", 92.115, 134.010],
    ["M9", 92.115, 136.010],
    ["M9", 92.115, 138.010],
    ["M9", 92.115, 140.010],
    ["M9", 92.115, 142.010],
    ["M9", 87.115, 126.010],
    ["M9", 87.115, 128.010],
    ["M9", 87.115, 130.010],
    ["M9", 87.115, 132.010],
    ["M9", 87.115, 134.010],
    ["M9", 87.115, 136.010],
    ["M9", 87.115, 138.010],
    ["M9", 87.115, 140.010],
    ["M9", 87.115, 142.010],
    ["M9", 82.115, 126.010],
    ["M9", 82.115, 128.010],
    ["M9", 82.115, 130.010],
    ["M9", 82.115, 132.010],
    ["M9", 82.115, 134.010],
    ["M9", 82.115, 136.010],
    ["M9", 82.115, 138.010],
    ["M9", 82.115, 140.010],
    ["M9", 82.115, 142.010],
    ["M9", 77.115, 126.010],
    ["M9", 77.115, 128.010],
    ["M9", 77.115, 130.010],
    ["M9", 77.115, 132.010],
    ["M9", 77.115, 134.010],
    ["M9", 77.115, 136.010],
    ["M9", 77.115, 138.010],
    ["M9", 77.115, 140.010],
    ["M9", 77.115, 142.010],
    ["M9", 92.115, 176.010],
    ["M9", 92.115, 178.010],
    ["M9", 92.115, 180.010],
    ["M9", 92.115, 182.010],
    ["M9", 92.115, 184.010],
    ["M9", 92.115, 186.010],
    ["M9", 92.115, 188.010],
    ["M9", 92.115, 190.010],
    ["M9", 92.115, 192.010],
    ["M9", 87.115, 176.010],
    ["M9", 87.115, 178.010],
    ["M9", 87.115, 180.010],
    ["M9", 87.115, 182.010],
    ["M9", 87.115, 184.010],
    ["M9", 87.115, 186.010],
    ["M9", 87.115, 188.010],
    ["M9", 87.115, 190.010],
    ["M9", 87.115, 192.010],
    ["M9", 82.115, 176.010],
    ["M9", 82.115, 178.010],
    ["M9", 82.115, 180.010],
    ["M9", 82.115, 182.010],
    ["M9", 82.115, 184.010],
    ["M9", 82.115, 186.010],
    ["M9", 82.115, 188.010],
    ["M9", 82.115, 190.010],
    ["M9", 82.115, 192.010],
    ["M9", 77.115, 176.010],
    ["M9", 77.115, 178.010],
    ["M9", 77.115, 180.010],
    ["M9", 77.115, 182.010],
    ["M9", 77.115, 184.010],
    ["M9", 77.115, 186.010],
    ["M9", 77.115, 188.010],
    ["M9", 77.115, 190.010],
    ["M9", 77.115, 192.010],
    ["M9", 92.115, 226.010],
    ["M9", 92.115, 228.010],
    ["M9", 92.115, 230.010],
    ["M9", 92.115, 232.010],
    ["M9", 92.115, 234.010],
    ["M9", 92.115, 236.010],
    ["M9", 92.115, 238.010],
    ["M9", 92.115, 240.010],
    ["M9", 92.115, 242.010],
    ["M9", 87.115, 226.010],
    ["M9", 87.115, 228.010],
    ["M9", 87.115, 230.010],
    ["M9", 87.115, 232.010],
    ["M9", 87.115, 234.010],
    ["M9", 87.115, 236.010],
    ["M9", 87.115, 238.010],
    ["M9", 87.115, 240.010],
    ["M9", 87.115, 242.010],
    ["M9", 82.115, 226.010],
    ["M9", 82.115, 228.010],
    ["M9", 82.115, 230.010],
    ["M9", 82.115, 232.010],
    ["M9", 82.115, 234.010],
    ["M9", 82.115, 236.010],
    ["M9", 82.115, 238.010],
    ["M9", 82.115, 240.010],
    ["M9", 82.115, 242.010],
    ["M9", 77.115, 226.010],
    ["M9", 77.115, 228.010],
    ["M9", 77.115, 230.010],
    ["M9", 77.115, 232.010],
    ["M9", 77.115, 234.010],
    ["M9", 77.115, 236.010],
    ["M9", 77.115, 238.010],
    ["M9", 77.115, 240.010],
    ["M9", 77.115, 242.010],
    ["M9", 92.115, 276.010],
    ["M9", 92.115, 278.010],
    ["M9", 92.115, 280.010],
    ["M9", 92.115, 282.010],
    ["M9", 92.115, 284.010],
    ["M9", 92.115, 286.010],
    ["M9", 92.115, 288.010],
    ["M9", 92.115, 290.010],
    ["M9", 92.115, 292.010],
    ["M9", 87.115, 276.010],
    ["M9", 87.115, 278.010],
    ["M9", 87.115, 280.010],
    ["M9", 87.115, 282.010],
    ["M9", 87.115, 284.010],
    ["M9", 87.115, 286.010],
    ["M9", 87.115, 288.010],
    ["M9", 87.115, 290.010],
    ["M9", 87.115, 292.010],
    ["M9", 82.115, 276.010],
    ["M9", 82.115, 278.010],
    ["M9", 82.115, 280.010],
    ["M9", 82.115, 282.010],
    ["M9", 82.115, 284.010],
    ["M9", 82.115, 286.010],
    ["M9", 82.115, 288.010],
    ["M9", 82.115, 290.010],
    ["M9", 82.115, 292.010],
    ["M9", 77.115, 276.010],
    ["M9", 77.115, 278.010],
    ["M9", 77.115, 280.010],
    ["M9", 77.115, 282.010],
    ["M9", 77.115, 284.010],
    ["M9", 77.115, 286.010],
    ["M9", 77.115, 288.010],
    ["M9", 77.115, 290.010],
    ["M9", 77.115, 292.010],
    ["M9", 92.115, 326.010],
    ["M9", 92.115, 328.010],
    ["M9", 92.115, 330.010],
    ["M9", 92.115, 332.010],
    ["M9", 92.115, 334.010],
    ["M9", 92.115, 336.010],
    ["M9", 92.115, 338.010],
    ["M9", 92.115, 340.010],
    ["M9", 92.115, 342.010],
    ["M9", 87.115, 326.010],
    ["M9", 87.115, 328.010],
    ["M9", 87.115, 330.010],
    ["M9", 87.115, 332.010],
    ["M9", 87.115, 334.010],
    ["M9", 87.115, 336.010],
    ["M9", 87.115, 338.010],
    ["M9", 87.115, 340.010],
    ["M9", 87.115, 342.010],
    ["M9", 82.115, 326.010],
    ["M9", 82.115, 328.010],
    ["M9", 82.115, 330.010],
    ["M9", 82.115, 332.010],
    ["M9", 82.115, 334.010],
    ["M9", 82.115, 336.010],
    ["M9", 82.115, 338.010],
    ["M9", 82.115, 340.010],
    ["M9", 82.115, 342.010],
    ["M9", 77.115, 326.010],
    ["M9", 77.115, 328.010],
    ["M9", 77.115, 330.010],
    ["M9", 77.115, 332.010],
    ["M9", 77.115, 334.010],
    ["M9", 77.115, 336.010],
    ["M9", 77.115, 338.010],
    ["M9", 77.115, 340.010],
    ["M9", 77.115, 342.010],
    ["M9", 92.115, 376.010],
    ["M9", 92.115, 378.010],
    ["M9", 92.115, 380.010],
    ["M9", 92.115, 382.010],
    ["M9", 92.115, 384.010],
    ["M9", 92.115, 386.010],
    ["M9", 92.115, 388.010],
    ["M9", 92.115, 390.010],
    ["M9", 92.115, 392.010],
    ["M9", 87.115, 376.010],
    ["M9", 87.115, 378.010],
    ["M9", 87.115, 380.010],
    ["M9", 87.115, 382.010],
    ["M9", 87.115, 384.010],
    ["M9", 87.115, 386.010],
    ["M9", 87.115, 388.010],
    ["M9", 87.115, 390.010],
    ["M9", 87.115, 392.010],
    ["M9", 82.115, 376.010],
    ["M9", 82.115, 378.010],
    ["M9", 82.115, 380.010],
    ["M9", 82.115, 382.010],
    ["M9", 82.115, 384.010],
    ["M9", 82.115, 386.010],
    ["M9", 82.115, 388.010],
    ["M9", 82.115, 390.010],
    ["M9", 82.115, 392.010],
    ["M9", 77.115, 376.010],
    ["M9", 77.115, 378.010],
    ["M9", 77.115, 380.010],
    ["M9", 77.115, 382.010],
    ["M9", 77.115, 384.010],
    ["M9", 77.115, 386.010],
    ["M9", 77.115, 388.010],
    ["M9", 77.115, 390.010],
    ["M9", 77.115, 392.010],
    ["M9", 92.115, 426.010],
    ["M9", 92.115, 428.010],
    ["M9", 92.115, 430.010],
    ["M9", 92.115, 432.010],
    ["M9", 92.115, 434.010],
    ["M9", 92.115, 436.010],
    ["M9", 92.115, 438.010],
    ["M9", 92.115, 440.010],
    ["M9", 92.115, 442.010],
    ["M9", 87.115, 426.010],
    ["M9", 87.115, 428.010],
    ["M9", 87.115, 430.010],
    ["M9", 87.115, 432.010],
    ["M9", 87.115, 434.010],
    ["M9", 87.115, 436.010],
    ["M9", 87.115, 438.010],
    ["M9", 87.115, 440.010],
    ["M9", 87.115, 442.010],
    ["M9", 82.115, 426.010],
    ["M9", 82.115, 428.010],
    ["M9", 82.115, 430.010],
    ["M9", 82.115, 432.010],
    ["M9", 82.115, 434.010],
    ["M9", 82.115, 436.010],
    ["M9", 82.115, 438.010],
    ["M9", 82.115, 440.010],
    ["M9", 82.115, 442.010],
    ["M9", 77.115, 426.010],
    ["M9", 77.115, 428.010],
    ["M9", 77.115, 430.010],
    ["M9", 77.115, 432.010],
    ["M9", 77.115, 434.010],
    ["M9", 77.115, 436.010],
    ["M9", 77.115, 438.010],
    ["M9", 77.115, 440.010],
    ["M9", 77.115, 442.010],
    ["M9", 92.115, 476.010],
    ["M9", 92.115, 478.010],
    ["M9", 92.115, 480.010],
    ["M9", 92.115, 482.010],
    ["M9", 92.115, 484.010],
    ["M9", 92.115, 486.010],
    ["M9", 92.115, 488.010],
    ["M9", 92.115, 490.010],
    ["M9", 92.115, 492.010],
    ["M9", 87.115, 476.010],
    ["M9", 87.115, 478.010],
    ["M9", 87.115, 480.010],
    ["M9", 87.115, 482.010],
    ["M9", 87.115, 484.010],
    ["M9", 87.115, 486.010],
    ["M9", 87.115, 488.010],
    ["M9", 87.115, 490.010],
    ["M9", 87.115, 492.010],
    ["M9", 82.115, 476.010],
    ["M9", 82.115, 478.010],
    ["M9", 82.115, 480.010],
    ["M9", 82.115, 482.010],
    ["M9", 82.115, 484.010],
    ["M9", 82.115, 486.010],
    ["M9", 82.115, 488.010],
    ["M9", 82.115, 490.010],
    ["M9", 82.115, 492.010],
    ["M9", 77.115, 476.010],
    ["M9", 77.115, 478.010],
    ["M9", 77.115, 480.010],
    ["M9", 77.115, 482.010],
    ["M9", 77.115, 484.010],
    ["M9", 77.115, 486.010],
    ["M9", 77.115, 488.010],
    ["M9", 77.115, 490.010],
    ["M9", 77.115, 492.010],
]
