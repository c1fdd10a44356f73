check,instance,group,ports,slack,port,scene,outside,inside,budget,margin,over
setup,u_engine0,hin_*,450,532.5,hin_data[434],func SS,248.3,175.0,250,1.7,0
setup,u_engine0,hout_*,514,194.3,hout_data[177],func SS,571.2,204.5,250,-321.2,317
setup,u_engine0,cfg_* in,14,532.3,cfg_offset[3],func SS,242.1,195.7,250,7.9,0
setup,u_engine0,cfg_* out,33,496.8,cfg_ring_valid,func SS,279.6,193.6,250,-29.6,1
setup,u_engine0,rst_n,1,565.7,rst_n,func SS,213.4,190.9,250,36.6,0
setup,u_engine0,scan in,4,346.2,scan_in[2],func SS,426.6,197.2,250,-176.6,4
setup,u_engine0,scan_out,4,363.4,scan_out[3],func SS,285.3,233.0,250,-35.3,2
setup,u_engine1,hin_*,514,246.3,hin_data[499],func SS,518.5,205.2,250,-268.5,257
setup,u_engine1,hout_*,514,379.3,hout_data[392],func SS,343.7,247.0,250,-93.7,2
setup,u_engine1,cfg_* in,14,328.3,cfg_freeze,func SS,445.4,196.2,250,-195.4,3
setup,u_engine1,cfg_* out,33,213.6,cfg_ring_data[28],func SS,573.3,183.1,250,-323.3,32
setup,u_engine1,rst_n,1,627.3,rst_n,func SS,171.8,170.9,250,78.2,0
setup,u_engine1,scan in,4,190.2,scan_in[2],func SS,584.4,195.3,250,-334.4,4
setup,u_engine1,scan_out,4,187.4,scan_out[0],func SS,465.9,316.7,250,-215.9,4
setup,u_engine2,hin_*,514,376.1,hin_data[392],func SS,431.8,162.1,250,-181.8,3
setup,u_engine2,hout_*,514,84.3,hout_valid,func SS,592.7,293.1,250,-342.7,506
setup,u_engine2,cfg_* in,14,194.2,cfg_freeze,func SS,585.5,190.3,250,-335.5,1
setup,u_engine2,cfg_* out,33,123.1,cfg_ring_valid,func SS,644.2,202.7,250,-394.2,31
setup,u_engine2,rst_n,1,628.9,rst_n,func SS,170.2,170.9,250,79.8,0
setup,u_engine2,scan in,4,255.3,scan_in[0],func SS,535.3,162.4,250,-285.3,4
setup,u_engine2,scan_out,4,170.5,scan_out[3],func SS,573.5,226.0,250,-323.5,4
setup,u_engine3,hin_*,514,160.2,hin_data[0],func SS,600.0,209.8,250,-350.0,76
setup,u_engine3,hout_*,450,298.8,hout_data[273],func SS,411.5,206.3,250,-161.5,248
setup,u_engine3,cfg_* in,14,555.5,cfg_ring_address[6],func SS,232.2,182.3,250,17.8,0
setup,u_engine3,cfg_* out,33,550.1,cfg_ring_valid,func SS,240.0,179.9,250,10.0,0
setup,u_engine3,rst_n,1,623.1,rst_n,func SS,178.9,168.0,250,71.1,0
setup,u_engine3,scan in,4,183.2,scan_in[3],func SS,584.5,202.3,250,-334.5,4
setup,u_engine3,scan_out,4,327.2,scan_out[3],func SS,412.6,230.2,250,-162.6,4
hold,u_engine0,hin_*,450,43.4,hin_data[161],func FF,12.7,48.8,0,12.7,0
hold,u_engine0,hout_*,514,75.2,hout_data[511],func SS,-12.6,253.3,0,-12.6,19
hold,u_engine0,cfg_* in,14,54.2,cfg_offset[0],func FF,19.4,62.2,0,19.4,0
hold,u_engine0,cfg_* out,33,73.3,cfg_ring_data[0],func SS,28.6,97.9,0,28.6,0
hold,u_engine0,rst_n,1,86.4,rst_n,func FF,31.7,62.7,0,31.7,0
hold,u_engine0,scan in,4,132.7,scan_in[3],func FF,78.9,61.8,0,78.9,0
hold,u_engine0,scan_out,4,153.5,scan_out[0],func FF,91.9,85.4,0,91.9,0
hold,u_engine1,hin_*,514,40.3,hin_data[46],func FF,4.6,50.1,0,4.6,0
hold,u_engine1,hout_*,514,62.0,hout_data[395],func SS,-5.1,161.1,0,-5.1,79
hold,u_engine1,cfg_* in,14,53.7,cfg_ring_read,func FF,15.5,46.2,0,15.5,0
hold,u_engine1,cfg_* out,33,114.1,cfg_ring_data[0],func FF,83.6,38.6,0,83.6,0
hold,u_engine1,rst_n,1,54.6,rst_n,func FF,15.2,47.4,0,15.2,0
hold,u_engine1,scan in,4,187.6,scan_in[0],func FF,151.5,44.1,0,151.5,0
hold,u_engine1,scan_out,4,209.6,scan_out[2],func FF,152.9,64.7,0,152.9,0
hold,u_engine2,hin_*,514,35.4,hin_data[274],func FF,4.3,41.9,0,4.3,0
hold,u_engine2,hout_*,514,90.2,hout_data[1],func FF,36.4,64.2,0,36.4,0
hold,u_engine2,cfg_* in,14,48.6,cfg_ring_address[2],func FF,13.7,45.6,0,13.7,0
hold,u_engine2,cfg_* out,33,97.3,cfg_ring_data[1],func FF,58.4,46.9,0,58.4,0
hold,u_engine2,rst_n,1,54.2,rst_n,func FF,14.8,47.4,0,14.8,0
hold,u_engine2,scan in,4,171.9,scan_in[1],func FF,121.8,70.8,0,121.8,0
hold,u_engine2,scan_out,4,237.2,scan_out[0],func FF,164.5,80.7,0,164.5,0
hold,u_engine3,hin_*,514,41.7,hin_data[443],func FF,10.7,39.0,0,10.7,0
hold,u_engine3,hout_*,450,65.0,hout_data[199],func SS,33.8,106.7,0,33.8,0
hold,u_engine3,cfg_* in,14,47.4,cfg_ring_address[4],func FF,16.9,38.5,0,16.9,0
hold,u_engine3,cfg_* out,33,56.4,cfg_ring_data[4],func SS,11.5,88.3,0,11.5,0
hold,u_engine3,rst_n,1,61.4,rst_n,func FF,22.3,47.1,0,22.3,0
hold,u_engine3,scan in,4,141.1,scan_in[0],func FF,95.4,53.7,0,95.4,0
hold,u_engine3,scan_out,4,180.3,scan_out[0],func FF,119.1,83.1,0,119.1,0
