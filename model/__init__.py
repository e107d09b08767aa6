from model.cordic import rot, vec
from model.frame import render, row_crc, row_crcs
from model.lanes import bilinear, fold, sample, taps
from model.mapper import check_width, grid, grid_point
from model.orient import Orient
from model.picture import picture
