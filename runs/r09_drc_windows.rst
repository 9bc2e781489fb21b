DRC over the die, window by window
==================================

Sign-off's drc check runs the deck on 62 of the die's 308 windows of about 9.7 x 9.6 um
(a grid of 22 columns and 14 rows, numbered row x 22 + column from the south-west), and
``--seed`` draws other windows. This run repeated the check on the layout of commit
2502012 (the same layout as run r08) with seeds 1 to 7, each with its own output folder::

    signoff run signoff/mbp_slice.toml -D build=BUILD --only drc --seed N --out OUT -j 4

Results
-------

Every run failed one rule, M4.S.2, and no other. Every M4.S.2 marker of every run lies
at a bank signal pin facing the end of that bank's own M4 supply strip (``make
drc-pins`` on each run's markers), which is the geometry of the bank's LEF that the
pending row describes.

.. list-table::
   :header-rows: 1

   * - Seed
     - M4.S.2 counted
     - Distinct markers in the window reports
     - New windows
     - Windows checked so far
     - Time (s)
   * - 1
     - 212
     - 242
     - 62
     - 62
     - 1165
   * - 2
     - 202
     - 230
     - 30
     - 92
     - 1201
   * - 3
     - 226
     - 254
     - 18
     - 110
     - 1097
   * - 4
     - 174
     - 192
     - 12
     - 122
     - 1110
   * - 5
     - 200
     - 240
     - 5
     - 127
     - 978
   * - 6
     - 182
     - 214
     - 7
     - 134
     - 925
   * - 7
     - 216
     - 232
     - 6
     - 140
     - 796

The draw favours windows with many standard cells, so each seed added fewer new
windows than the last, and seven seeds checked 140 of the 308 windows. The whole
sign-off run of r08 draws its own 62 with the default seed. Covering every window this
way would take far more runs than the session allowed, so the whole die has not been
checked.

Windows checked by each seed::

    seed 1: 8 9 11 13 15 16 20 22 30 36 37 39 46 48 49 50 51 52 54 56 58 59 68 69 70 71 72 73 74 76 79 81 90 91 95 97 98 100 102 103 112 113 126 135 139 161 166 178 183 192 200 201 205 210 213 222 231 244 253 282 300 305
    seed 2: 8 12 13 15 27 29 32 33 35 36 37 38 47 48 50 51 52 53 54 55 56 59 61 67 68 69 70 72 73 74 75 79 80 81 90 91 94 95 96 98 100 101 112 113 121 141 148 156 161 183 187 200 210 214 236 265 275 280 282 283 303 304
    seed 3: 9 13 14 16 26 28 30 35 45 46 47 48 49 50 51 52 53 54 55 57 58 59 60 61 69 72 73 74 75 76 77 79 80 81 82 90 91 94 95 96 97 98 100 101 102 104 117 122 143 144 192 200 226 231 232 236 249 253 271 280 282 298
    seed 4: 1 8 9 10 12 13 16 30 31 32 33 48 49 50 51 52 53 54 55 56 57 59 60 67 68 69 70 71 72 74 75 76 77 78 79 80 81 90 93 99 100 101 112 124 156 166 178 183 187 188 200 205 214 222 231 232 236 254 282 288 294 302
    seed 5: 1 2 8 13 16 30 31 32 34 38 46 47 48 49 50 51 52 54 55 56 57 58 59 60 61 68 69 70 71 72 73 75 76 77 78 80 81 91 93 94 99 103 104 112 121 126 148 156 161 166 182 183 187 200 204 214 222 253 275 279 303 305
    seed 6: 9 11 14 16 20 26 27 29 30 31 33 38 47 48 50 51 52 53 54 55 56 57 59 68 70 71 75 76 77 78 79 80 81 82 83 91 93 95 97 99 100 101 104 134 156 161 170 178 192 200 205 209 210 214 227 231 257 276 298 303 304 305
    seed 7: 4 5 7 8 9 12 16 19 27 30 34 39 42 46 47 48 49 50 51 52 53 58 59 61 68 69 70 71 72 73 74 76 77 78 79 80 81 92 94 95 97 98 100 103 104 112 121 122 126 148 161 166 183 187 200 205 227 232 253 254 304 305

Windows that no seed checked (168)::

    0 3 6 17 18 21 23 24 25 40 41 43 44 62 63 64 65 66 84 85 86 87 88 89 105 106 107
    108 109 110 111 114 115 116 118 119 120 123 125 127 128 129 130 131 132 133 136 137
    138 140 142 145 146 147 149 150 151 152 153 154 155 157 158 159 160 162 163 164 165
    167 168 169 171 172 173 174 175 176 177 179 180 181 184 185 186 189 190 191 193 194
    195 196 197 198 199 202 203 206 207 208 211 212 215 216 217 218 219 220 221 223 224
    225 228 229 230 233 234 235 237 238 239 240 241 242 243 245 246 247 248 250 251 252
    255 256 258 259 260 261 262 263 264 266 267 268 269 270 272 273 274 277 278 281 284
    285 286 287 289 290 291 292 293 295 296 297 299 301 306 307

Of these, most lie over the banks (rows 5 to 13 in the bank columns), where the layout
holds the banks' pins and straps, supply vias and routing over the banks on M5 to M7,
and in the east quarter of the die (columns 17 to 21), which holds the register block
and fill. They are not known to be clean.
