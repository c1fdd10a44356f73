check,instance,group,ports,slack,port,scene,outside,inside,budget,margin,over
setup,u_engine0,hin_*,450,494.0,hin_data[185],func SS,300.0,176.0,250,-50.0,20
setup,u_engine0,hout_*,514,226.9,hout_valid,func SS,460.8,282.3,250,-210.8,413
setup,u_engine0,cfg_* in,14,555.4,cfg_freeze,func SS,219.2,195.5,250,30.8,0
setup,u_engine0,cfg_* out,33,543.3,cfg_ring_valid,func SS,226.7,200.0,250,23.3,0
setup,u_engine0,rst_n,1,626.6,rst_n,func SS,173.0,170.4,250,77.0,0
setup,u_engine0,scan in,4,373.1,scan_in[1],func SS,410.3,186.6,250,-160.3,4
setup,u_engine0,scan_out,4,297.0,scan_out[1],func SS,340.8,332.2,250,-90.8,4
setup,u_engine1,hin_*,514,184.1,hin_data[351],func SS,609.5,176.4,250,-359.5,373
setup,u_engine1,hout_*,514,234.1,hout_valid,func SS,461.1,274.8,250,-211.1,1
setup,u_engine1,cfg_* in,14,371.4,cfg_freeze,func SS,417.4,181.2,250,-167.4,2
setup,u_engine1,cfg_* out,33,291.1,cfg_ring_data[29],func SS,465.2,213.7,250,-215.2,32
setup,u_engine1,rst_n,1,568.9,rst_n,func SS,233.9,167.2,250,16.1,0
setup,u_engine1,scan in,4,226.4,scan_in[3],func SS,564.1,179.5,250,-314.1,4
setup,u_engine1,scan_out,4,175.7,scan_out[0],func SS,490.5,303.8,250,-240.5,4
setup,u_engine2,hin_*,514,511.2,hin_data[162],func SS,239.7,175.3,250,10.3,0
setup,u_engine2,hout_*,514,115.6,hout_valid,func SS,546.5,307.8,250,-296.5,435
setup,u_engine2,cfg_* in,14,274.9,cfg_freeze,func SS,483.7,211.4,250,-233.7,1
setup,u_engine2,cfg_* out,33,166.7,cfg_ring_valid,func SS,577.2,226.1,250,-327.2,32
setup,u_engine2,rst_n,1,612.3,rst_n,func SS,184.7,173.0,250,65.3,0
setup,u_engine2,scan in,4,218.1,scan_in[0],func SS,560.6,163.1,250,-310.6,4
setup,u_engine2,scan_out,4,281.8,scan_out[3],func SS,460.0,228.2,250,-210.0,4
setup,u_engine3,hin_*,514,229.9,hin_data[4],func SS,541.6,198.5,250,-291.6,368
setup,u_engine3,hout_*,450,313.7,hout_data[40],func SS,372.9,241.5,250,-122.9,292
setup,u_engine3,cfg_* in,14,600.1,cfg_offset[2],func SS,189.4,180.4,250,60.6,0
setup,u_engine3,cfg_* out,33,615.2,cfg_ring_valid,func SS,168.2,186.6,250,81.8,0
setup,u_engine3,rst_n,1,620.9,rst_n,func SS,178.9,170.3,250,71.1,0
setup,u_engine3,scan in,4,195.2,scan_in[3],func SS,566.3,208.5,250,-316.3,4
setup,u_engine3,scan_out,4,308.8,scan_out[3],func SS,381.1,234.8,250,-131.1,4
hold,u_engine0,hin_*,450,33.6,hin_data[4],func FF,5.7,43.6,0,5.7,0
hold,u_engine0,hout_*,514,70.4,hout_data[354],func SS,9.9,170.8,0,9.9,0
hold,u_engine0,cfg_* in,14,50.1,cfg_ring_address[3],func FF,14.8,43.4,0,14.8,0
hold,u_engine0,cfg_* out,33,56.7,cfg_ring_data[0],func SS,5.9,91.0,0,5.9,0
hold,u_engine0,rst_n,1,58.2,rst_n,func FF,17.2,49.0,0,17.2,0
hold,u_engine0,scan in,4,136.6,scan_in[3],func FF,83.2,61.4,0,83.2,0
hold,u_engine0,scan_out,4,194.5,scan_out[0],func FF,125.2,87.8,0,125.2,0
hold,u_engine1,hin_*,514,54.9,hin_data[60],func FF,14.6,50.2,0,14.6,0
hold,u_engine1,hout_*,514,68.5,hout_data[511],func SS,-6.8,260.8,0,-6.8,9
hold,u_engine1,cfg_* in,14,74.2,cfg_offset[0],func FF,33.9,65.6,0,33.9,0
hold,u_engine1,cfg_* out,33,96.8,cfg_ring_data[0],func FF,62.0,42.8,0,62.0,0
hold,u_engine1,rst_n,1,84.2,rst_n,func FF,43.7,48.5,0,43.7,0
hold,u_engine1,scan in,4,208.7,scan_in[2],func FF,168.6,57.9,0,168.6,0
hold,u_engine1,scan_out,4,213.0,scan_out[2],func FF,155.7,65.3,0,155.7,0
hold,u_engine2,hin_*,514,45.2,hin_data[392],func FF,15.6,38.5,0,15.6,0
hold,u_engine2,hout_*,514,73.5,hout_data[1],func SS,-7.8,170.6,0,-7.8,2
hold,u_engine2,cfg_* in,14,61.6,cfg_ring_read,func FF,23.4,49.7,0,23.4,0
hold,u_engine2,cfg_* out,33,95.0,cfg_ring_data[0],func FF,62.9,40.1,0,62.9,0
hold,u_engine2,rst_n,1,64.7,rst_n,func FF,22.2,50.5,0,22.2,0
hold,u_engine2,scan in,4,121.4,scan_in[3],func FF,69.0,60.4,0,69.0,0
hold,u_engine2,scan_out,4,230.1,scan_out[0],func FF,153.3,84.8,0,153.3,0
hold,u_engine3,hin_*,514,45.0,hin_data[504],func FF,10.8,47.5,0,10.8,0
hold,u_engine3,hout_*,450,53.2,hout_data[192],func SS,7.0,100.3,0,7.0,0
hold,u_engine3,cfg_* in,14,47.2,cfg_ring_address[4],func FF,15.3,39.9,0,15.3,0
hold,u_engine3,cfg_* out,33,46.7,cfg_ring_data[0],func SS,-8.7,89.3,0,-8.7,31
hold,u_engine3,rst_n,1,61.2,rst_n,func FF,20.1,49.1,0,20.1,0
hold,u_engine3,scan in,4,146.1,scan_in[0],func FF,90.7,63.4,0,90.7,0
hold,u_engine3,scan_out,4,186.8,scan_out[2],func FF,129.2,65.6,0,129.2,0
